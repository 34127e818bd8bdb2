BENCH_BUILD ?= build/bench
BENCH_VALUES = 2 4
BENCH_FILES = tb/rdo_model.sv tb/cappadocia_rdo_tb.sv
BENCH_PERIOD_NS = 7
BENCH_RUN_SECONDS = 60
BENCH_VERILATOR = verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL --top-module cappadocia_rdo_tb -o bench

# Runs as NAME:SEED, the same list as the sign-off bench
BENCH_RUNS := $(shell python3 -c 'import json, re; print(" ".join(":".join(re.match(r"[+]test=(\w+) [+]seed=(\d+)", p).groups()) for p in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: bench-runs bench-four-state bench-positions-fails bench-reset-rule-fails bench-interval-fails bench-entry-width-fails
.PRECIOUS: $(BENCH_BUILD)/spc%/obj/bench

bench-runs: $(foreach value,$(BENCH_VALUES),$(BENCH_BUILD)/spc$(value)/runs.log)
bench-four-state: $(foreach value,$(BENCH_VALUES),$(BENCH_BUILD)/four_state_spc$(value)/runs.log)
bench-positions-fails: $(BENCH_BUILD)/positions_fails/positions.log
bench-reset-rule-fails: $(BENCH_BUILD)/reset_rule_fails/core_reset.log
bench-interval-fails: $(BENCH_BUILD)/interval_fails/single.log
bench-entry-width-fails: $(BENCH_BUILD)/entry_width_fails/extremes.log

# $(call bench_build,FOLDER,SAMPLES_PER_CYCLE,BENCH FILES)
bench_build = $(BENCH_VERILATOR) -DRDO_SAMPLES_PER_CYCLE=$(2) -Mdir $(1)/obj $(addprefix -v ,$(CELL_MODELS)) \
	$(SRAM_MODELS) $(RTL_FILES) $(3) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }

# A run passes when it prints BENCH PASS and no failure.
bench_passed = { grep -q '^BENCH PASS' $(1) && ! grep -qE 'BENCH FAIL|%Error|Assertion failed' $(1); }

# BENCH AT EACH VALUE
$(BENCH_BUILD)/spc%/obj/bench: $(RTL_FILES) $(BENCH_FILES) $(SRAM_MODELS)
	@mkdir -p $(BENCH_BUILD)/spc$*
	$(call bench_build,$(BENCH_BUILD)/spc$*,$*,$(BENCH_FILES))

$(BENCH_BUILD)/spc%/runs.log: $(BENCH_BUILD)/spc%/obj/bench
	@status=0; for run in $(BENCH_RUNS); do name=$${run%%:*}; seed=$${run##*:}; log=$(@D)/$$name.log; \
	timeout $(BENCH_RUN_SECONDS) $< +test=$$name +seed=$$seed +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	if $(call bench_passed,$$log); then result=pass; else result=FAIL; status=1; fi; \
	echo "$$result $$name SAMPLES_PER_CYCLE=$* $$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done | tee $@.new; ! grep -q '^FAIL' $@.new && mv $@.new $@

# FOUR-STATE SIMULATION
# The same runs in the team's simulator, which also stops on an unknown value
# reaching an assertion.
$(BENCH_BUILD)/four_state_spc%/runs.log: $(RTL_FILES) $(BENCH_FILES) $(KIT_MODELS)
	@mkdir -p $(@D)
	@status=0; for run in $(BENCH_RUNS); do name=$${run%%:*}; seed=$${run##*:}; log=$(@D)/$$name.log; \
	$(call four_state_sim,cappadocia_rdo_tb,+define+RDO_SAMPLES_PER_CYCLE=$* $(RTL_FILES) $(BENCH_FILES),$(KIT_MODELS),\
	+test=$$name +seed=$$seed +period_ns=$(BENCH_PERIOD_NS)) > $$log 2>&1; code=$$?; \
	if [ $$code -eq 0 ] && $(call bench_passed,$$log); then result=pass; else result=FAIL; fi; \
	echo "$$result $$name SAMPLES_PER_CYCLE=$* $$(grep -h '^FIGURE' $$log | tr '\n' ' ')"; \
	done | tee $@.new; ! grep -q '^FAIL' $@.new && mv $@.new $@

# UNNORMALIZED QUANTIZER
# The model's position scale is flattened to 32768 in a copy of the bench, so the
# amplitude bound of the positions check, which opens the extremes run, must fail.
POSITIONS_CASE = tests/cases/flat_position_scale.patch
POSITIONS_RUN = +test=extremes +seed=10

$(BENCH_BUILD)/positions_fails/positions.log: $(RTL_FILES) $(BENCH_FILES) $(SRAM_MODELS) $(POSITIONS_CASE)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp --parents $(BENCH_FILES) $(@D)
	patch -p1 -d $(@D) < $(POSITIONS_CASE)
	$(call bench_build,$(@D),2,$(addprefix $(@D)/,$(BENCH_FILES)))
	timeout $(BENCH_RUN_SECONDS) $(@D)/obj/bench $(POSITIONS_RUN) +period_ns=$(BENCH_PERIOD_NS) > $@.new 2>&1 || true
	! $(call bench_passed,$@.new)
	grep -m1 'beyond one step' $@.new && mv $@.new $@

# SHIFTED HAND-OVER RULE
# The bench's rule for events at a core reset is moved by one cycle (the core
# handing over the cycles that begin at A - 1 and A) in a copy of the bench,
# which also reports every error. The core_reset run must then fail on the
# BLOCKS and CANDIDATES counters as well as on the error counters.
RESET_RULE_CASE = tests/cases/handover_window_shifted.patch
RESET_RULE_RUN = +test=core_reset +seed=6

$(BENCH_BUILD)/reset_rule_fails/core_reset.log: $(RTL_FILES) $(BENCH_FILES) $(SRAM_MODELS) $(RESET_RULE_CASE)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp --parents $(BENCH_FILES) $(@D)
	patch -p1 -d $(@D) < $(RESET_RULE_CASE)
	$(call bench_build,$(@D),2,$(addprefix $(@D)/,$(BENCH_FILES)))
	timeout $(BENCH_RUN_SECONDS) $(@D)/obj/bench $(RESET_RULE_RUN) +period_ns=$(BENCH_PERIOD_NS) > $@.new 2>&1 || true
	! $(call bench_passed,$@.new)
	grep -m1 'counter 040 is' $@.new
	grep -m1 'counter 044 is' $@.new && mv $@.new $@

# RTL CASES
# $(call bad_rtl_bench,FOLDER,EDITS,RUN) builds the bench at 2 on a copy of the RTL
# with each edit (FILE=SED SCRIPT) applied, checks that each edited file differs,
# runs one run and requires it to fail.
bad_rtl_file = $(word 1,$(subst =, ,$(1)))
bad_rtl_script = $(word 2,$(subst =, ,$(1)))

define bad_rtl_bench
	rm -rf $(1)
	mkdir -p $(1)
	cp --parents $(RTL_FILES) $(1)
	$(foreach edit,$(2),sed -i -f $(call bad_rtl_script,$(edit)) $(1)/$(call bad_rtl_file,$(edit));)
	$(foreach edit,$(2),! cmp -s $(call bad_rtl_file,$(edit)) $(1)/$(call bad_rtl_file,$(edit));)
	$(BENCH_VERILATOR) -DRDO_SAMPLES_PER_CYCLE=2 -Mdir $(1)/obj $(addprefix -v ,$(CELL_MODELS)) $(SRAM_MODELS) \
	$(addprefix $(1)/,$(RTL_FILES)) $(BENCH_FILES) > $(1)/build.log 2>&1 || { tail -20 $(1)/build.log; exit 1; }
	timeout $(BENCH_RUN_SECONDS) $(1)/obj/bench $(3) +period_ns=$(BENCH_PERIOD_NS) > $(1)/run.log 2>&1 || true
	! $(call bench_passed,$(1)/run.log)
endef

# SHORT BLOCK INTERVAL
# The quantizer's block interval is cut to 44 cycles in a copy of the RTL, one
# less than the schedule allows. One-candidate blocks then enter the winner path 44
# cycles apart, and the next block's word 0 lands on entries that the inverse
# transform's vertical pass still reads. The assertion must fire, and in a second
# copy without it the reconstruction check must fail.
INTERVAL_EDIT = rtl/rdo_quant.sv=tests/cases/short_block_interval.sed
INTERVAL_NO_ASSERTION = rtl/rdo_inv_transform.sv=tests/cases/no_interval_assertion.sed
INTERVAL_RUN = +test=single +seed=4

$(BENCH_BUILD)/interval_fails/single.log: $(RTL_FILES) $(BENCH_FILES) $(SRAM_MODELS) \
		tests/cases/short_block_interval.sed tests/cases/no_interval_assertion.sed
	$(call bad_rtl_bench,$(@D)/asserted,$(INTERVAL_EDIT),$(INTERVAL_RUN))
	grep -m1 'next_block_after_reads' $(@D)/asserted/run.log
	$(call bad_rtl_bench,$(@D)/unasserted,$(INTERVAL_EDIT) $(INTERVAL_NO_ASSERTION),$(INTERVAL_RUN))
	grep -m1 'reconstruction mismatch' $(@D)/unasserted/run.log
	cat $(@D)/asserted/run.log $(@D)/unasserted/run.log > $@

# NARROW TRANSPOSE ENTRY
# The forward transform's entries lose one more bit in a copy of the RTL. The
# extremes run, whose flat blocks reach 64 times the largest sample, must fire the
# range assertion, and in a second copy without it the level check must fail.
ENTRY_EDIT = rtl/rdo_fwd_transform.sv=tests/cases/narrow_transpose_entry.sed
ENTRY_NO_ASSERTION = rtl/rdo_fwd_transform.sv=tests/cases/no_entry_assertion.sed
ENTRY_RUN = +test=extremes +seed=10

$(BENCH_BUILD)/entry_width_fails/extremes.log: $(RTL_FILES) $(BENCH_FILES) $(SRAM_MODELS) \
		tests/cases/narrow_transpose_entry.sed tests/cases/no_entry_assertion.sed
	$(call bad_rtl_bench,$(@D)/asserted,$(ENTRY_EDIT),$(ENTRY_RUN))
	grep -m1 'row_result_fits' $(@D)/asserted/run.log
	$(call bad_rtl_bench,$(@D)/unasserted,$(ENTRY_EDIT) $(ENTRY_NO_ASSERTION),$(ENTRY_RUN))
	grep -m1 'level mismatch' $(@D)/unasserted/run.log
	cat $(@D)/asserted/run.log $(@D)/unasserted/run.log > $@
