LOCKSTEP_BUILD ?= build/lockstep
LOCKSTEP_VALUES = 2 4
LOCKSTEP_FILES = tests/lockstep/lockstep_stimulus.sv tests/lockstep/cappadocia_rdo_lockstep_tb.sv
LOCKSTEP_JOBS = 4
LOCKSTEP_RUN_SECONDS = 120
LOCKSTEP_VERILATOR = verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module cappadocia_rdo_lockstep_tb -o lockstep

# Functional mode only: release 1.2 differs from the current RTL with test_mode at 1.
LOCKSTEP_TEST_MODE = 0
LOCKSTEP_SCAN_EN = 0

# Runs as SCENARIO:SEED:CYCLES, each at both values. A run must complete at
# least LOCKSTEP_MIN_BLOCKS blocks.
LOCKSTEP_RUNS = workload:1:60000 workload:2:60000 backpressure:3:60000 backpressure:4:60000 \
	axil:5:60000 axil:6:60000 resets:7:60000 resets:8:60000 resets:9:60000 \
	mixed:10:60000 mixed:11:60000 mixed:12:60000
LOCKSTEP_MIN_BLOCKS = 100

.PHONY: lockstep lockstep-fails
.PRECIOUS: $(LOCKSTEP_BUILD)/spc%/obj/lockstep

lockstep: $(foreach value,$(LOCKSTEP_VALUES),$(LOCKSTEP_BUILD)/spc$(value)/runs.log)
	@awk '{ runs++; cycles += $$4 } END { print "lockstep: " runs " runs, " cycles " cycles compared" }' $^

# RELEASE 1.2
# Release 1.2's RTL is release 1.1's files at the commit below with the
# metal-only ECO's patch from the same commit. The repair patch then gives it
# the two port repairs that followed release 1.4 (the dequantizer's tables by
# QP and the readies gated with the synchronized reset), so that a difference
# at a port comes from the power changes alone. Every module and the package
# take the prefix r12_, so both designs build into one simulation beside the
# shared SRAM and cell models.
LOCKSTEP_RELEASE = e5bb3d4
LOCKSTEP_RELEASE_DIR = $(LOCKSTEP_BUILD)/release_12
LOCKSTEP_REPAIRS = tests/lockstep/release_12_repairs.patch

$(LOCKSTEP_RELEASE_DIR)/inputs.sha: FORCE
	$(call stamp,tests/lockstep/release_names.sed $(LOCKSTEP_REPAIRS),$(LOCKSTEP_RELEASE) $(LOCKSTEP_REPAIRS))

$(LOCKSTEP_RELEASE_DIR)/files.f: $(LOCKSTEP_RELEASE_DIR)/inputs.sha
	rm -rf $(@D)/rtl $(@D)/eco $(@D)/release.tar $@
	git archive -o $(@D)/release.tar $(LOCKSTEP_RELEASE) rtl eco/test_enable.patch
	tar -xf $(@D)/release.tar -C $(@D)
	patch -p1 -d $(@D) < $(@D)/eco/test_enable.patch
	$(if $(LOCKSTEP_REPAIRS),patch -p1 -d $(@D) < $(LOCKSTEP_REPAIRS))
	sed -i -f tests/lockstep/release_names.sed $(@D)/rtl/*.sv
	! grep -nwE 'rdo_[a-z0-9_]+|cappadocia_rdo' $(@D)/rtl/*.sv
	ls $(@D)/rtl/*_pkg.sv > $@.new
	ls $(@D)/rtl/*.sv | grep -v '_pkg\.sv$$' >> $@.new
	[ "$$(wc -l < $@.new)" -gt 1 ]
	mv $@.new $@

# BUILD
# $(call lockstep_compile,FOLDER,SAMPLES_PER_CYCLE,CURRENT RTL FILES,RELEASE FILE LIST)
lockstep_compile = $(LOCKSTEP_VERILATOR) -GSAMPLES_PER_CYCLE=$(2) -Mdir $(1)/obj $(addprefix -v ,$(CELL_MODELS)) \
	$(SRAM_MODELS) -f $(4) $(3) $(LOCKSTEP_FILES) > $(1)/build.log 2>&1
lockstep_build = $(call lockstep_compile,$(1),$(2),$(3),$(4)) || { tail -20 $(1)/build.log; exit 1; }

$(LOCKSTEP_BUILD)/spc%/obj/lockstep: $(RTL_FILES) $(LOCKSTEP_FILES) $(SRAM_MODELS) $(LOCKSTEP_RELEASE_DIR)/files.f
	@mkdir -p $(LOCKSTEP_BUILD)/spc$*
	$(call lockstep_build,$(LOCKSTEP_BUILD)/spc$*,$*,$(RTL_FILES),$(LOCKSTEP_RELEASE_DIR)/files.f)

# RUNS
# $(call lockstep_command,BINARY,SCENARIO,SEED,CYCLES,LOG[,SECONDS])
lockstep_command = timeout $(or $(6),$(LOCKSTEP_RUN_SECONDS)) $(1) +scenario=$(2) +seed=$(3) +cycles=$(4) \
	+min_blocks=$(LOCKSTEP_MIN_BLOCKS) +test_mode=$(LOCKSTEP_TEST_MODE) +scan_en=$(LOCKSTEP_SCAN_EN) > $(5) 2>&1

# A run passes when it ends with status 0 and LOCKSTEP PASS, and prints no failure.
lockstep_passed = { [ "$$(cat $(1).status)" = 0 ] && grep -q '^LOCKSTEP PASS' $(1) && \
	! grep -qE 'LOCKSTEP FAIL|%Error|%Fatal|Assertion failed' $(1); }

lockstep_figures = awk '/^lockstep cycles compared/ { cycles = $$4 } /^lockstep blocks completed/ { blocks = $$4 } \
	/^lockstep resets applied/ { resets = $$4 } /^lockstep AXI accesses/ { accesses = $$4 } \
	END { print cycles + 0 " cycles, " blocks + 0 " blocks, " resets + 0 " resets, " accesses + 0 " AXI accesses" }' $(1)

# $(call lockstep_field,N,RUN) and $(call lockstep_log,RUN,FOLDER)
lockstep_field = $(word $(1),$(subst :, ,$(2)))
lockstep_log = $(2)/$(call lockstep_field,1,$(1))_$(call lockstep_field,2,$(1)).log

# $(call lockstep_line,RUN,FOLDER,BINARY) adds the run's command to the folder's list
lockstep_run_command = $(call lockstep_command,$(1),$(call lockstep_field,1,$(2)),$(call lockstep_field,2,$(2)),$(call lockstep_field,3,$(2)),$(3))
lockstep_line = echo '$(call lockstep_run_command,$(3),$(1),$(call lockstep_log,$(1),$(2))); \
	echo $$? > $(call lockstep_log,$(1),$(2)).status' >> $(2)/commands.txt;

# $(call lockstep_judge,RUN,FOLDER,SAMPLES_PER_CYCLE) prints the run's result line
lockstep_judge = if $(call lockstep_passed,$(call lockstep_log,$(1),$(2))); then result=pass; else result=FAIL; fi; \
	echo "$$result $(call lockstep_field,1,$(1)):$(call lockstep_field,2,$(1)) SAMPLES_PER_CYCLE=$(3)" \
	"$$($(call lockstep_figures,$(call lockstep_log,$(1),$(2))))"; grep -m1 '^LOCKSTEP FAIL' $(call lockstep_log,$(1),$(2)); 

# The runs go out in parallel and are judged in order.
$(LOCKSTEP_BUILD)/spc%/runs.log: $(LOCKSTEP_BUILD)/spc%/obj/lockstep tests/lockstep/lockstep.mk
	@rm -f $(@D)/*.log.status $(@D)/commands.txt
	@$(foreach run,$(LOCKSTEP_RUNS),$(call lockstep_line,$(run),$(@D),$<))
	@xargs -d '\n' -n 1 -P $(LOCKSTEP_JOBS) sh -c < $(@D)/commands.txt
	@{ $(foreach run,$(LOCKSTEP_RUNS),$(call lockstep_judge,$(run),$(@D),$*)) } | tee $@.new
	@! grep -q '^FAIL' $@.new && mv $@.new $@

# FAILING CASES
# The current RTL's rec_valid is registered once more in a copy, so the
# comparison must stop on rec_valid. The runs must also fail where they
# compare no cycle, complete no block or do not reach their end, and the
# build must fail where release 1.2's RTL is missing or incomplete. Without
# the repair patch, release 1.2 must differ at a ready in the first cycle of
# a reset and at rec_data once a QP with other dequantizer tables is set.
LOCKSTEP_FAILS = $(LOCKSTEP_BUILD)/fails
LOCKSTEP_DELAY_CASE = tests/cases/lockstep_rec_valid_delayed.sed
LOCKSTEP_NO_RTL_COMMIT = 5c10d58

lockstep-fails: $(LOCKSTEP_FAILS)/delayed/run.log $(LOCKSTEP_FAILS)/incomplete.log $(LOCKSTEP_FAILS)/release.log \
	$(LOCKSTEP_FAILS)/unrepaired/run.log

$(LOCKSTEP_FAILS)/delayed/run.log: $(RTL_FILES) $(LOCKSTEP_FILES) $(SRAM_MODELS) $(LOCKSTEP_RELEASE_DIR)/files.f \
		$(LOCKSTEP_DELAY_CASE)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp --parents $(RTL_FILES) $(@D)
	sed -i -f $(LOCKSTEP_DELAY_CASE) $(@D)/rtl/cappadocia_rdo.sv
	[ "$$(grep -c rec_valid_early $(@D)/rtl/cappadocia_rdo.sv)" -eq 3 ]
	$(call lockstep_build,$(@D),2,$(addprefix $(@D)/,$(RTL_FILES)),$(LOCKSTEP_RELEASE_DIR)/files.f)
	$(call lockstep_command,$(@D)/obj/lockstep,workload,1,5000,$@.new); echo $$? > $@.new.status
	! $(call lockstep_passed,$@.new)
	grep -m1 -E '^LOCKSTEP FAIL cycle [0-9]+ port rec_valid release_1.2 .h1 current .h0 ' $@.new && mv $@.new $@

$(LOCKSTEP_FAILS)/incomplete.log: $(LOCKSTEP_BUILD)/spc2/obj/lockstep
	@mkdir -p $(@D)
	$(call lockstep_command,$<,workload,1,0,$(@D)/no_cycle.log); echo $$? > $(@D)/no_cycle.log.status
	! $(call lockstep_passed,$(@D)/no_cycle.log)
	grep -m1 '^LOCKSTEP FAIL compared 0 cycles' $(@D)/no_cycle.log
	$(call lockstep_command,$<,workload,1,150,$(@D)/no_block.log); echo $$? > $(@D)/no_block.log.status
	! $(call lockstep_passed,$(@D)/no_block.log)
	grep -m1 '^LOCKSTEP FAIL 0 blocks completed' $(@D)/no_block.log
	$(call lockstep_command,$<,workload,1,100000000,$(@D)/no_end.log,2); echo $$? > $(@D)/no_end.log.status
	! $(call lockstep_passed,$(@D)/no_end.log)
	[ "$$(cat $(@D)/no_end.log.status)" -eq 124 ]
	cat $(@D)/no_cycle.log $(@D)/no_block.log $(@D)/no_end.log > $@

$(LOCKSTEP_FAILS)/release.log: $(LOCKSTEP_RELEASE_DIR)/files.f tests/lockstep/lockstep.mk
	rm -rf $(@D)/no_rtl $(@D)/no_module
	mkdir -p $(@D)/no_rtl $(@D)/no_module
	! $(MAKE) --no-print-directory $(@D)/no_rtl/release_12/files.f LOCKSTEP_BUILD=$(@D)/no_rtl \
	LOCKSTEP_RELEASE=$(LOCKSTEP_NO_RTL_COMMIT) > $(@D)/no_rtl/make.log 2>&1
	grep -m1 "pathspec 'rtl' did not match" $(@D)/no_rtl/make.log
	grep -v 'rtl/rdo_quant\.sv$$' $(LOCKSTEP_RELEASE_DIR)/files.f > $(@D)/no_module/files.f
	! $(call lockstep_compile,$(@D)/no_module,2,$(RTL_FILES),$(@D)/no_module/files.f)
	grep -m1 "%Error.*r12_rdo_quant" $(@D)/no_module/build.log
	cat $(@D)/no_rtl/make.log $(@D)/no_module/build.log > $@

# The seeds are chosen so that the difference at a ready comes first in
# mixed:10, and axil:5 writes a QP at which the dequantizer tables differ.
$(LOCKSTEP_FAILS)/unrepaired/run.log: $(RTL_FILES) $(LOCKSTEP_FILES) $(SRAM_MODELS) tests/lockstep/lockstep.mk
	rm -rf $(@D)
	mkdir -p $(@D)
	$(MAKE) --no-print-directory $(@D)/release_12/files.f LOCKSTEP_BUILD=$(@D) LOCKSTEP_REPAIRS= > $(@D)/make.log 2>&1
	! grep -q dequant_shift $(@D)/release_12/rtl/rdo_pkg.sv
	$(call lockstep_build,$(@D),2,$(RTL_FILES),$(@D)/release_12/files.f)
	$(call lockstep_command,$(@D)/obj/lockstep,mixed,10,2000,$(@D)/ready.log); echo $$? > $(@D)/ready.log.status
	! $(call lockstep_passed,$(@D)/ready.log)
	grep -m1 -E '^LOCKSTEP FAIL cycle [0-9]+ port (src|cand)_ready release_1.2 .h1 current .h0 ' $(@D)/ready.log
	$(call lockstep_command,$(@D)/obj/lockstep,axil,5,5000,$(@D)/dequant.log); echo $$? > $(@D)/dequant.log.status
	! $(call lockstep_passed,$(@D)/dequant.log)
	grep -m1 -E '^LOCKSTEP FAIL cycle [0-9]+ port rec_data ' $(@D)/dequant.log
	cat $(@D)/ready.log $(@D)/dequant.log > $@

include tests/lockstep/lockstep_x.mk
