FORMAL_BUILD ?= build/formal
FORMAL_TIMEOUT = 5400
FORMAL_FILES = formal/bank_ok.sby formal/bank_ok_formal.sv formal/kit_models.v formal/gated_clocks.tcl

.PHONY: formal formal-fails

formal: $(FORMAL_BUILD)/bank_ok/status
formal-fails: $(FORMAL_BUILD)/no_decision_limit/status

# BANK TERM OF THE MACROBLOCK START
# Anything but a proof fails, a timeout included.
$(FORMAL_BUILD)/bank_ok/status: $(RTL_FILES) $(FORMAL_FILES)
	@mkdir -p $(FORMAL_BUILD)
	cd formal && timeout $(FORMAL_TIMEOUT) sby -f -d $(abspath $(@D)) bank_ok.sby prove > $(abspath $(@D)).log 2>&1; \
	status=$$?; tail -3 $(abspath $(@D)).log; [ $$status -eq 0 ] && grep -q '^PASS' $(abspath $@)

# The decision limit is lifted in a copy of the RTL, so the intake can start a
# macroblock while the other bank still holds blocks. The proof must fail with
# a trace.
FORMAL_CASE = tests/cases/formal_no_decision_limit.patch

$(FORMAL_BUILD)/no_decision_limit/status: $(RTL_FILES) $(FORMAL_FILES) $(FORMAL_CASE)
	rm -rf $(@D) $(@D)_rtl
	mkdir -p $(@D)_rtl
	cp --parents $(RTL_FILES) $(@D)_rtl
	patch -p1 -d $(@D)_rtl < $(FORMAL_CASE)
	sed 's|^\.\./rtl/|$(abspath $(@D)_rtl)/rtl/|' formal/bank_ok.sby > $(@D)_rtl/bank_ok.sby
	cd formal && timeout $(FORMAL_TIMEOUT) sby -f -d $(abspath $(@D)) $(abspath $(@D)_rtl)/bank_ok.sby prove \
	> $(abspath $(@D)).log 2>&1; tail -3 $(abspath $(@D)).log
	grep -q '^FAIL' $@ && ls $(@D)/engine_0/trace.vcd
