FORMAL_BUILD ?= build/formal
FORMAL_TIMEOUT = 900
FORMAL_FILES = formal/bank_ok.sby formal/bank_ok_formal.sv formal/kit_models.v formal/gated_clocks.tcl
FORMAL_TASKS = front back top
FORMAL_VALUES = 2 4
FORMAL_DEFAULT := $(shell sed -n 's/^ *parameter int SAMPLES_PER_CYCLE = \([0-9]\).*/\1/p' rtl/cappadocia_rdo.sv)

ifeq ($(filter $(FORMAL_DEFAULT),$(FORMAL_VALUES)),)
$(error SAMPLES_PER_CYCLE of the top, '$(FORMAL_DEFAULT)', is not among FORMAL_VALUES)
endif

.PHONY: formal formal-fails

formal: $(foreach value,$(FORMAL_VALUES),$(foreach task,$(FORMAL_TASKS),$(FORMAL_BUILD)/bank_ok_$(task)_$(value)/status))
formal-fails: $(FORMAL_BUILD)/no_decision_limit_front_$(FORMAL_DEFAULT)/status

# BANK TERM OF THE MACROBLOCK START
# Each task runs at every value of SAMPLES_PER_CYCLE (task front_2 is front at
# two lanes). The front and back tasks prove the block order that the top task
# assumes. Anything but a proof fails, a timeout included.
$(FORMAL_BUILD)/bank_ok_%/status: $(RTL_FILES) $(FORMAL_FILES)
	@mkdir -p $(FORMAL_BUILD)
	cd formal && timeout $(FORMAL_TIMEOUT) sby -f -d $(abspath $(@D)) bank_ok.sby $* > $(abspath $(@D)).log 2>&1; \
	status=$$?; tail -2 $(abspath $(@D)).log; [ $$status -eq 0 ] && grep -q '^PASS' $(abspath $@)

# The decision limit is lifted in a copy of the RTL, so the intake can start
# blocks while two are open and a macroblock while the other bank still holds
# blocks. The front task at the design's own SAMPLES_PER_CYCLE must fail with
# a trace.
FORMAL_CASE = tests/cases/formal_no_decision_limit.patch
FORMAL_CASE_RTL = $(FORMAL_BUILD)/no_decision_limit_rtl

$(FORMAL_BUILD)/no_decision_limit_front_%/status: $(RTL_FILES) $(FORMAL_FILES) $(FORMAL_CASE)
	rm -rf $(@D) $(FORMAL_CASE_RTL)
	mkdir -p $(FORMAL_CASE_RTL)
	cp --parents $(RTL_FILES) $(FORMAL_CASE_RTL)
	patch -p1 -d $(FORMAL_CASE_RTL) < $(FORMAL_CASE)
	sed 's|^\.\./rtl/|$(abspath $(FORMAL_CASE_RTL))/rtl/|' formal/bank_ok.sby > $(FORMAL_CASE_RTL)/bank_ok.sby
	cd formal && timeout $(FORMAL_TIMEOUT) sby -f -d $(abspath $(@D)) $(abspath $(FORMAL_CASE_RTL))/bank_ok.sby front_$* \
	> $(abspath $(@D)).log 2>&1; tail -2 $(abspath $(@D)).log
	grep -q '^FAIL' $@ && ls $(@D)/engine_0/trace.vcd
