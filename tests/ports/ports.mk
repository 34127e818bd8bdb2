PORTS_BUILD ?= build/ports
PORTS_VALUES = 2 4
PORTS_TESTS = dequant_qp reset_edge
PORTS_RUN_SECONDS = 60
PORTS_VERILATOR = verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL

.PHONY: ports-tests ports-tests-fails ports-four-state
.PRECIOUS: $(PORTS_BUILD)/%/patched $(foreach test,$(PORTS_TESTS),$(PORTS_BUILD)/%/obj_$(test)/$(test))

ports-tests: $(foreach value,$(PORTS_VALUES),$(PORTS_BUILD)/spc$(value)/tests.log)
ports-tests-fails: $(PORTS_BUILD)/dequant_fails/tests.log $(PORTS_BUILD)/ready_fails/tests.log
ports-four-state: $(foreach value,$(PORTS_VALUES),$(PORTS_BUILD)/four_state_spc$(value)/tests.log)

# $(call ports_build,FOLDER,TEST,SAMPLES_PER_CYCLE,RTL FILES)
ports_build = mkdir -p $(1) && $(PORTS_VERILATOR) --top-module $(2)_tb -o $(2) -Mdir $(1)/obj_$(2) \
	-DRDO_SAMPLES_PER_CYCLE=$(3) $(addprefix -v ,$(CELL_MODELS)) $(SRAM_MODELS) $(4) tests/ports/$(2)_tb.sv \
	> $(1)/$(2)_build.log 2>&1 || { tail -20 $(1)/$(2)_build.log; exit 1; }

# A test passes when it exits with 0, prints its PASS line and prints no failure.
ports_passed = { [ "$$(cat $(1)/$(2).status)" -eq 0 ] && grep -q '^PORTS PASS $(2)' $(1)/$(2).log \
	&& ! grep -qE 'PORTS (FAIL|ERROR)|%Error|%Fatal' $(1)/$(2).log; }

# $(call ports_report,FOLDER) lists each test as pass or FAIL with its result lines
ports_report = { $(foreach test,$(PORTS_TESTS),if $(call ports_passed,$(1),$(test)); then echo "pass $(test)"; \
	else echo "FAIL $(test)"; fi; grep -h '^PORTS \(PASS\|FAIL\|TALLY\)' $(1)/$(test).log;) } | tee $(1)/tests.new

# $(call ports_run,FOLDER) runs the tests built in FOLDER
define ports_run
	@$(foreach test,$(PORTS_TESTS),timeout $(PORTS_RUN_SECONDS) $(1)/obj_$(test)/$(test) > $(1)/$(test).log 2>&1; \
	echo $$? > $(1)/$(test).status;)
	@$(call ports_report,$(1))
endef

# TESTS AT EACH VALUE
$(PORTS_BUILD)/spc%/obj_dequant_qp/dequant_qp: $(RTL_FILES) tests/ports/dequant_qp_tb.sv $(SRAM_MODELS)
	$(call ports_build,$(PORTS_BUILD)/spc$*,dequant_qp,$*,$(RTL_FILES))

$(PORTS_BUILD)/spc%/obj_reset_edge/reset_edge: $(RTL_FILES) tests/ports/reset_edge_tb.sv $(SRAM_MODELS)
	$(call ports_build,$(PORTS_BUILD)/spc$*,reset_edge,$*,$(RTL_FILES))

$(PORTS_BUILD)/spc%/tests.log: $(PORTS_BUILD)/spc%/obj_dequant_qp/dequant_qp $(PORTS_BUILD)/spc%/obj_reset_edge/reset_edge
	$(call ports_run,$(@D))
	! grep -q '^FAIL' $(@D)/tests.new && mv $(@D)/tests.new $@

# FOUR-STATE SIMULATION
$(PORTS_BUILD)/four_state_spc%/tests.log: $(RTL_FILES) $(addprefix tests/ports/,$(addsuffix _tb.sv,$(PORTS_TESTS))) \
		$(KIT_MODELS)
	@mkdir -p $(@D)
	@$(foreach test,$(PORTS_TESTS),$(call four_state_sim,$(test)_tb,+define+RDO_SAMPLES_PER_CYCLE=$* $(RTL_FILES) \
	tests/ports/$(test)_tb.sv,$(KIT_MODELS),) > $(@D)/$(test).log 2>&1; echo $$? > $(@D)/$(test).status;)
	@$(call ports_report,$(@D))
	! grep -q '^FAIL' $(@D)/tests.new && mv $(@D)/tests.new $@

# RTL BEFORE THE PORT FIXES
# Each case takes one fix back out of a copy of the RTL. The dequantizer then
# scales by QP % 8 with the shift 14 - QP / 8, or the ready outputs are
# registers loaded at the edge before the synchronized reset acts. Both tests
# run on each copy at 2 samples per cycle. The test of the reverted fix must
# fail on its own check, and the other test must still pass.
PORTS_DEQUANT_CASE = tests/cases/dequant_scale_by_qp_mod8.patch
PORTS_READY_CASE = tests/cases/ready_loaded_before_reset.patch

# $(call ports_case,FOLDER,PATCH)
ports_case = rm -rf $(1)/rtl && mkdir -p $(1) && cp --parents $(RTL_FILES) $(1) && patch -p1 -d $(1) < $(2) && touch $(1)/patched

$(PORTS_BUILD)/dequant_fails/patched: $(RTL_FILES) $(PORTS_DEQUANT_CASE)
	$(call ports_case,$(@D),$(PORTS_DEQUANT_CASE))

$(PORTS_BUILD)/ready_fails/patched: $(RTL_FILES) $(PORTS_READY_CASE)
	$(call ports_case,$(@D),$(PORTS_READY_CASE))

$(PORTS_BUILD)/%_fails/obj_dequant_qp/dequant_qp: $(PORTS_BUILD)/%_fails/patched tests/ports/dequant_qp_tb.sv $(SRAM_MODELS)
	$(call ports_build,$(PORTS_BUILD)/$*_fails,dequant_qp,2,$(addprefix $(PORTS_BUILD)/$*_fails/,$(RTL_FILES)))

$(PORTS_BUILD)/%_fails/obj_reset_edge/reset_edge: $(PORTS_BUILD)/%_fails/patched tests/ports/reset_edge_tb.sv $(SRAM_MODELS)
	$(call ports_build,$(PORTS_BUILD)/$*_fails,reset_edge,2,$(addprefix $(PORTS_BUILD)/$*_fails/,$(RTL_FILES)))

$(PORTS_BUILD)/dequant_fails/tests.log: $(PORTS_BUILD)/dequant_fails/obj_dequant_qp/dequant_qp \
		$(PORTS_BUILD)/dequant_fails/obj_reset_edge/reset_edge
	$(call ports_run,$(@D))
	grep -q '^FAIL dequant_qp' $(@D)/tests.new
	grep -m1 'QP 1 block 0 reconstruction beat 0 is 0x96969696, expected 0x97979797' $(@D)/dequant_qp.log
	grep -q '^pass reset_edge' $(@D)/tests.new && mv $(@D)/tests.new $@

$(PORTS_BUILD)/ready_fails/tests.log: $(PORTS_BUILD)/ready_fails/obj_dequant_qp/dequant_qp \
		$(PORTS_BUILD)/ready_fails/obj_reset_edge/reset_edge
	$(call ports_run,$(@D))
	grep -q '^FAIL reset_edge' $(@D)/tests.new
	grep -m1 'never answered' $(@D)/reset_edge.log
	grep -m1 -E 'stream_beats_at_R=[1-9]' $(@D)/reset_edge.log
	grep -q '^pass dequant_qp' $(@D)/tests.new && mv $(@D)/tests.new $@
