# X-INJECTION LOCKSTEP
# The same comparison in the four-state simulator, where every register behind
# a clock gate that release 1.4 added turns unknown at each edge of the gate's
# clock on which the gate stays closed and release 1.2 would have loaded it.
# A reader that takes such a register without its valid bit then shows an
# unknown value at a port. Gates with an exact enable and the SRAM capture
# gates hold what release 1.2 would load, which is checked at those edges
# instead. tests/lockstep/x_groups.txt lists both kinds, one group a line:
#   x    NAME SIZES SCOPE GATE LOAD REGISTER...
#   hold NAME SIZES SCOPE GATE LOAD REGISTER VALUE
# SCOPE is an instance of the current design, GATE and the registers lie in
# it, and LOAD is release 1.2's load condition. Names with a leading dot in an
# expression lie in SCOPE, and name[A:B] stands for elements A to B.
LOCKSTEP_X_BUILD ?= build/lockstep_x
LOCKSTEP_X_GROUPS = tests/lockstep/x_groups.txt
LOCKSTEP_X_WRITER = tests/lockstep/x_groups.tcl
LOCKSTEP_X_FILES = tests/lockstep/lockstep_stimulus.sv tests/lockstep/cappadocia_rdo_lockstep_tb.sv \
	tests/lockstep/lockstep_x_tb.sv
LOCKSTEP_X_RUNS = $(LOCKSTEP_RUNS)
LOCKSTEP_X_SECONDS = 300

.PHONY: lockstep-x lockstep-x-fails
.PRECIOUS: $(LOCKSTEP_X_BUILD)/spc%/groups.sv

lockstep-x: $(foreach value,$(LOCKSTEP_VALUES),$(LOCKSTEP_X_BUILD)/spc$(value)/runs.log)
	@awk '/^(pass|FAIL) / { runs++; cycles += $$4; injections += $$14 } \
	END { print "lockstep-x: " runs " runs, " cycles " cycles compared, " injections " injections" }' $^

$(LOCKSTEP_X_BUILD)/spc%/groups.sv: $(LOCKSTEP_X_GROUPS) $(LOCKSTEP_X_WRITER)
	@mkdir -p $(@D)
	tclsh $(LOCKSTEP_X_WRITER) $< $* $@

# $(call lockstep_x_command,GROUPS FILE,RTL FILES,SCENARIO,SEED,CYCLES,LOG)
lockstep_x_command = timeout $(LOCKSTEP_X_SECONDS) $(call capture_sim,lockstep_x_top,$$(cat $(LOCKSTEP_RELEASE_DIR)/files.f) \
	$(2) $(LOCKSTEP_X_FILES) $(1),$(KIT_MODELS),+scenario=$(3) +seed=$(4) +cycles=$(5) +min_blocks=$(LOCKSTEP_MIN_BLOCKS) \
	+test_mode=$(LOCKSTEP_TEST_MODE) +scan_en=$(LOCKSTEP_SCAN_EN)) > $(6) 2>&1

# A run passes when it ends with status 0 and LOCKSTEP PASS, has reported its
# groups and ports, and prints no failure.
lockstep_x_passed = { [ "$$(cat $(1).status)" = 0 ] && grep -q '^LOCKSTEP PASS' $(1) && \
	grep -q '^lockstep-x groups reported' $(1) && grep -q '^lockstep-x ports checked' $(1) && \
	! grep -qE 'LOCKSTEP FAIL|^ERROR|^FATAL|Assertion failed' $(1); }

lockstep_x_injections = awk '/^lockstep-x inject / { total += $$4 } END { print total + 0 }' $(1)

# Every group must have met a closed gate in at least one run
lockstep_x_tally = awk '/^lockstep-x (inject|hold) / { name = $$2 " " $$3; sub(/:$$/, "", name); closed[name] += $$4 } \
	END { for (name in closed) { printf "%-40s %9d closed edges\n", name, closed[name]; if (closed[name] == 0) missed++ } \
	if (length(closed) == 0 || missed) { print "LOCKSTEP FAIL " missed + 0 " group(s) never closed"; exit 1 } \
	print "lockstep-x " length(closed) " groups, each closed in a run" }'

lockstep_x_line = echo '$(call lockstep_x_command,$(3),$(4),$(call lockstep_field,1,$(1)),$(call lockstep_field,2,$(1)),$(call lockstep_field,3,$(1)),$(call lockstep_log,$(1),$(2))); \
	echo $$? > $(call lockstep_log,$(1),$(2)).status' >> $(2)/commands.txt;

lockstep_x_judge = if $(call lockstep_x_passed,$(call lockstep_log,$(1),$(2))); then result=pass; else result=FAIL; fi; \
	echo "$$result $(call lockstep_field,1,$(1)):$(call lockstep_field,2,$(1)) SAMPLES_PER_CYCLE=$(3)" \
	"$$($(call lockstep_figures,$(call lockstep_log,$(1),$(2)))), injections $$($(call lockstep_x_injections,$(call lockstep_log,$(1),$(2))))"; \
	grep -m1 -E 'LOCKSTEP FAIL|^ERROR|^FATAL' $(call lockstep_log,$(1),$(2)); 

# The runs go out in parallel and are judged in order
$(LOCKSTEP_X_BUILD)/spc%/runs.log: $(LOCKSTEP_X_BUILD)/spc%/groups.sv $(RTL_FILES) $(LOCKSTEP_X_FILES) $(SRAM_MODELS) \
		$(LOCKSTEP_RELEASE_DIR)/files.f tests/lockstep/lockstep_x.mk
	@rm -f $(@D)/*.log.status $(@D)/commands.txt
	@$(foreach run,$(LOCKSTEP_X_RUNS),$(call lockstep_x_line,$(run),$(@D),$<,$(RTL_FILES)))
	@xargs -d '\n' -n 1 -P $(LOCKSTEP_JOBS) sh -c < $(@D)/commands.txt
	@{ $(foreach run,$(LOCKSTEP_X_RUNS),$(call lockstep_x_judge,$(run),$(@D),$*)) } | tee $@.new
	@cat $(foreach run,$(LOCKSTEP_X_RUNS),$(call lockstep_log,$(run),$(@D))) | $(lockstep_x_tally) > $(@D)/groups.log; \
	status=$$?; tail -1 $(@D)/groups.log; [ $$status -eq 0 ]
	@! grep -q '^FAIL' $@.new && mv $@.new $@

# FAILING CASES
# The background stages of the reconstruction lose drain_active from their
# gate in a copy of the RTL. The drain then shifts in words formed from the
# held stages without their valid. The two-state comparison cannot see this,
# as the held and reloaded values agree, and an unknown value must reach
# rec_data. A second list holds a group whose release 1.2 load is never
# true, so its gate closes without an injection, which must fail the run and
# the tally.
LOCKSTEP_X_FAILS = $(LOCKSTEP_X_BUILD)/fails
LOCKSTEP_X_DRAIN_CASE = tests/cases/lockstep_x_background_without_drain.sed
LOCKSTEP_X_MISSED_CASE = tests/cases/lockstep_x_groups_missed.txt

lockstep-x-fails: $(LOCKSTEP_X_FAILS)/drain/run.log $(LOCKSTEP_X_FAILS)/missed/run.log

$(LOCKSTEP_X_FAILS)/drain/run.log: $(LOCKSTEP_X_BUILD)/spc2/groups.sv $(RTL_FILES) $(LOCKSTEP_X_FILES) $(SRAM_MODELS) \
		$(LOCKSTEP_RELEASE_DIR)/files.f $(LOCKSTEP_X_DRAIN_CASE)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp --parents $(RTL_FILES) $(@D)
	sed -i -f $(LOCKSTEP_X_DRAIN_CASE) $(@D)/rtl/rdo_recon.sv
	[ "$$(diff rtl/rdo_recon.sv $(@D)/rtl/rdo_recon.sv | grep -c '^>')" -eq 1 ]
	$(call lockstep_x_command,$<,$(addprefix $(@D)/,$(RTL_FILES)),workload,1,5000,$@.new); echo $$? > $@.new.status
	! $(call lockstep_x_passed,$@.new)
	grep -m1 -E "^LOCKSTEP FAIL cycle [0-9]+ port rec_data unknown: release_1.2 'h[0-9a-f]+ current 'h[0-9a-fxz]*x" $@.new \
	&& mv $@.new $@

$(LOCKSTEP_X_FAILS)/missed/run.log: $(LOCKSTEP_X_MISSED_CASE) $(LOCKSTEP_X_WRITER) $(RTL_FILES) $(LOCKSTEP_X_FILES) \
		$(SRAM_MODELS) $(LOCKSTEP_RELEASE_DIR)/files.f
	rm -rf $(@D)
	mkdir -p $(@D)
	tclsh $(LOCKSTEP_X_WRITER) $< 2 $(@D)/groups.sv
	$(call lockstep_x_command,$(@D)/groups.sv,$(RTL_FILES),workload,1,10000,$@.new); echo $$? > $@.new.status
	! $(call lockstep_x_passed,$@.new)
	grep -m1 '^LOCKSTEP FAIL group quant_coef_never: gate closed on [1-9][0-9]* edges but nothing injected' $@.new
	! $(lockstep_x_tally) $@.new > $(@D)/groups.log
	grep -m1 'LOCKSTEP FAIL 1 group(s) never closed' $(@D)/groups.log
	grep -m1 'quant_coef_never *0 closed' $(@D)/groups.log && mv $@.new $@
