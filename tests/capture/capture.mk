# CAPTURE TEST
# A stuck-at 0 and a stuck-at 1 on the functional enable (GATE) of every clock
# gate must each change a flop's value after one capture clock in test mode. The
# netlist is written from a routed layout's DEF (CAPTURE_DEF, the commercial
# revision unless given) into CAPTURE_CHECKS, and the faults run in slices side
# by side.
CAPTURE_DEF = build/metal/metal.def
CAPTURE_CHECKS = $(CHECKS)/capture
CAPTURE_NETLIST = $(CAPTURE_CHECKS)/netlist.v
CAPTURE_PATTERNS = 256
CAPTURE_SEED = 1
CAPTURE_SLICES = 4
CAPTURE_BENCH = tests/capture/capture_state.sv tests/capture/capture_scan_flop.sv tests/capture/capture_clock_gate.sv \
	tests/capture/cappadocia_rdo_capture_tb.sv

.PHONY: capture-test capture-test-fails capture-test-scan-en-only

capture-test: $(CAPTURE_CHECKS)/capture.log

$(CAPTURE_CHECKS)/netlist.v: $(CAPTURE_DEF) tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DEF=$(CAPTURE_DEF) NETLIST_OUT=$@ $(OPENROAD) tests/scan/write_netlist.tcl \
	> $(@D)/write_netlist.log 2>&1 || { tail -20 $(@D)/write_netlist.log; exit 1; }

$(CAPTURE_CHECKS)/model/netlist.v: $(CAPTURE_NETLIST) tests/capture/prepare_netlist.tcl
	@mkdir -p $(@D)
	tclsh tests/capture/prepare_netlist.tcl $(CAPTURE_NETLIST) $(CLOCK_GATE_CELL) $(@D)

CAPTURE_SOURCES = $(CAPTURE_CHECKS)/model/capture_design.sv $(CAPTURE_BENCH) $(CAPTURE_CHECKS)/model/netlist.v
CAPTURE_ARGUMENTS = +patterns=$(CAPTURE_PATTERNS) +seed=$(CAPTURE_SEED) +slices=$(CAPTURE_SLICES)

$(CAPTURE_CHECKS)/capture.log: $(CAPTURE_CHECKS)/model/netlist.v $(CAPTURE_BENCH) tests/capture/report.tcl
	rm -f $(@D)/slice_*.log
	start=$$(date +%s); status=0; pids=""; \
	for slice in $$(seq 0 $$(($(CAPTURE_SLICES) - 1))); do \
	  $(call capture_sim,cappadocia_rdo_capture_tb,$(CAPTURE_SOURCES),$(CELL_MODELS),$(CAPTURE_ARGUMENTS) +slice=$$slice) \
	  > $(@D)/slice_$$slice.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	tclsh tests/capture/report.tcl $$(($$(date +%s) - start)) $(@D)/slice_*.log > $@.new || status=1; \
	grep -v '^capture: unobserved' $@.new; grep -c '^capture: unobserved' $@.new | sed 's/^/capture: unobserved faults listed: /'; \
	mv $@.new $@.out; [ $$status -eq 0 ] && mv $@.out $@

# Release 1.1 ties test_mode into the test enable of every gate, so every gate is
# open in capture and no enable fault can be observed. The check must fail there,
# with every fault unobserved.
CAPTURE_BASE_DEF = $(BUILD)/final/final.def
CAPTURE_BASE_CHECKS = $(CHECKS)/capture_base

capture-test-fails: $(CAPTURE_BASE_DEF)
	! $(MAKE) --no-print-directory capture-test CAPTURE_DEF=$(CAPTURE_BASE_DEF) CAPTURE_CHECKS=$(CAPTURE_BASE_CHECKS)
	grep -E '^capture: 0 of [1-9][0-9]* faults observed' $(CAPTURE_BASE_CHECKS)/capture.log.out
	grep -q '^CAPTURE FAIL' $(CAPTURE_BASE_CHECKS)/capture.log.out

# The release 1.1 netlist with the or2 of the test enable given scan_en on both
# inputs stands in for a release 1.2 layout while none is built.
CAPTURE_EDIT_CHECKS = $(CHECKS)/capture_scan_en_only

capture-test-scan-en-only: $(CAPTURE_BASE_DEF) tests/cases/test_enable_scan_en_only.tcl
	$(MAKE) --no-print-directory $(CAPTURE_BASE_CHECKS)/netlist.v CAPTURE_DEF=$(CAPTURE_BASE_DEF) \
	CAPTURE_CHECKS=$(CAPTURE_BASE_CHECKS)
	@mkdir -p $(CAPTURE_EDIT_CHECKS)
	tclsh tests/cases/test_enable_scan_en_only.tcl $(CAPTURE_BASE_CHECKS)/netlist.v $(CLOCK_GATE_CELL) \
	$(CAPTURE_EDIT_CHECKS)/edited.v.new
	cmp -s $(CAPTURE_EDIT_CHECKS)/edited.v.new $(CAPTURE_EDIT_CHECKS)/edited.v \
	|| mv $(CAPTURE_EDIT_CHECKS)/edited.v.new $(CAPTURE_EDIT_CHECKS)/edited.v
	$(MAKE) --no-print-directory capture-test CAPTURE_CHECKS=$(CAPTURE_EDIT_CHECKS) \
	CAPTURE_NETLIST=$(CAPTURE_EDIT_CHECKS)/edited.v
