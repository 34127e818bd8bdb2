# CAPTURE TEST
# A stuck-at 0 and a stuck-at 1 on the functional enable (GATE) of every clock
# gate must each change a flop's value after one capture clock in test mode. The
# netlist is written from a routed layout's DEF (CAPTURE_DEF, the commercial
# revision unless given) into CAPTURE_CHECKS, and the faults run in slices side
# by side. The random patterns run first. The faults that they leave get
# targeted patterns from the solver, and both sets then run together.
CAPTURE_DEF = $(BUILD)/final/final.def
CAPTURE_CHECKS = $(CHECKS)/capture
CAPTURE_NETLIST = $(CAPTURE_CHECKS)/netlist.v
CAPTURE_PATTERNS = 256
CAPTURE_SEED = 1
CAPTURE_SLICES = 4
CAPTURE_BENCH = tests/capture/capture_state.sv tests/capture/capture_scan_flop.sv tests/capture/capture_clock_gate.sv \
	tests/capture/cappadocia_rdo_capture_tb.sv

.PHONY: capture-test capture-test-fails capture-exception-fails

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

# $(call capture_run,FOLDER,PLUSARGS) is a shell command that runs the fault
# slices side by side into FOLDER/slice_*.log and keeps their time in
# FOLDER/seconds.
capture_run = mkdir -p $(1) && rm -f $(1)/slice_*.log && \
	start=$$(date +%s); status=0; pids=""; \
	for slice in $$(seq 0 $$(($(CAPTURE_SLICES) - 1))); do \
	  $(call capture_sim,cappadocia_rdo_capture_tb,$(CAPTURE_SOURCES),$(CELL_MODELS),$(CAPTURE_ARGUMENTS) $(2) +slice=$$slice) \
	  > $(1)/slice_$$slice.log 2>&1 & pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	echo $$(($$(date +%s) - start)) > $(1)/seconds; [ $$status -eq 0 ]

# RANDOM PATTERNS
# The faults that the random patterns leave unobserved are the solver's targets.
$(CAPTURE_CHECKS)/random/unobserved.txt: $(CAPTURE_CHECKS)/model/netlist.v $(CAPTURE_BENCH) tests/capture/report.tcl
	$(call capture_run,$(@D))
	tclsh tests/capture/report.tcl "$$(cat $(@D)/seconds)" /dev/null /dev/null $(@D)/slice_*.log > $(@D)/capture.log || true
	grep -E '^capture: [0-9]+ of [0-9]+ faults observed' $(@D)/capture.log
	sed -n 's/^capture: unobserved //p' $(@D)/capture.log > $@

# TARGETED PATTERNS
# Yosys searches a pattern for every target on the netlist under test, and
# proves every listed exception. The stage reruns when its inputs' content
# changes. An exception is a line with the fault as the report names it and the
# reason, and it passes unobserved only while its proof holds.
CAPTURE_EXCEPTIONS = tests/capture/exceptions.txt
CAPTURE_TARGETS = $(CAPTURE_CHECKS)/targets
CAPTURE_SOLVER = TMPDIR=/tmp yosys -q

$(CAPTURE_TARGETS)/inputs.sha: $(CAPTURE_CHECKS)/random/unobserved.txt $(CAPTURE_CHECKS)/model/netlist.v FORCE
	$(call stamp,$(CAPTURE_NETLIST) $(CAPTURE_CHECKS)/model/flops.txt $(CAPTURE_CHECKS)/random/unobserved.txt \
	$(CAPTURE_EXCEPTIONS) tests/capture/cappadocia_rdo_capture_tb.sv tests/capture/target_faults.tcl \
	tests/capture/target_patterns.tcl $(SLOW_LIB),$(CLOCK_GATE_CELL) $(CAPTURE_SLICES))

$(CAPTURE_TARGETS)/patterns.txt: $(CAPTURE_TARGETS)/inputs.sha
	start=$$(date +%s); \
	tclsh tests/capture/target_faults.tcl $(CAPTURE_NETLIST) $(CLOCK_GATE_CELL) $(CAPTURE_CHECKS)/model \
	tests/capture/cappadocia_rdo_capture_tb.sv $(CAPTURE_CHECKS)/random/unobserved.txt $(CAPTURE_EXCEPTIONS) $(SLOW_LIB) \
	$(CAPTURE_SLICES) $(@D)/solver > $(@D)/target_faults.log || exit 1; \
	status=0; pids=""; \
	for slice in $$(seq 0 $$(($(CAPTURE_SLICES) - 1))); do \
	  $(CAPTURE_SOLVER) -l $(@D)/solver/slice_$$slice.log -s $(@D)/solver/slice_$$slice.ys > /dev/null 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || status=1; done; \
	[ $$status -eq 0 ] || { echo "capture: the solver failed, see $(@D)/solver/slice_*.log"; exit 1; }; \
	tclsh tests/capture/target_patterns.tcl $(CAPTURE_CHECKS)/random/unobserved.txt $(CAPTURE_EXCEPTIONS) $@ \
	$(@D)/results.txt $(@D)/solver/slice_*.log && \
	echo $$(($$(date +%s) - start)) > $(@D)/seconds
	@grep -c '^search .* found$$' $(@D)/results.txt | sed 's/^/capture: targeted patterns found: /' || true

# RANDOM AND TARGETED PATTERNS
# With no targeted pattern the random run is already the result, and is not
# repeated.
$(CAPTURE_CHECKS)/capture.log: $(CAPTURE_TARGETS)/patterns.txt $(CAPTURE_CHECKS)/random/unobserved.txt
	if grep -q -v '^#' $(CAPTURE_TARGETS)/patterns.txt; then \
	  $(call capture_run,$(@D)/final,+targets=$(CAPTURE_TARGETS)/patterns.txt); \
	else \
	  rm -rf $(@D)/final && cp -r $(@D)/random $(@D)/final && : > $(@D)/final/seconds; \
	fi
	status=0; \
	tclsh tests/capture/report.tcl "$$(cat $(@D)/random/seconds $(CAPTURE_TARGETS)/seconds $(@D)/final/seconds)" \
	$(CAPTURE_EXCEPTIONS) $(CAPTURE_TARGETS)/results.txt $(@D)/final/slice_*.log > $@.new || status=1; \
	grep -v '^capture: unobserved' $@.new; grep -c '^capture: unobserved' $@.new | sed 's/^/capture: unobserved faults listed: /'; \
	mv $@.new $@.out; [ $$status -eq 0 ] && mv $@.out $@

# TEST ENABLE ON TEST_MODE
# A copy of the commercial DEF has every clock gate's test enable pin moved onto
# the test_mode net, so every gate is open in capture and no enable fault can be
# observed. The check must fail there, with every fault unobserved and no
# targeted pattern found. The case's one exception must be proved there and
# reported as excepted. The wires of the nets that lost or gained a pin are
# removed, so that an extraction of the copy leaves them out rather than reading
# wires that no longer fit them.
TEST_MODE_CASE = $(CHECKS)/test_mode_case
TEST_MODE_CASE_DEF = $(TEST_MODE_CASE)/test_enable_on_test_mode.def
CAPTURE_TEST_MODE_CHECKS = $(CHECKS)/capture_test_mode
CAPTURE_EXCEPTION_CASE = tests/cases/capture_exception_test_mode.txt

$(TEST_MODE_CASE_DEF): $(BUILD)/final/final.def tests/cases/test_enable_on_test_mode.tcl flow/settings.tcl
	@mkdir -p $(@D)
	$(call layout_case,tests/cases/test_enable_on_test_mode.tcl,$<,$@)
	@grep '^case:' $(basename $@)_case.log

capture-test-fails: $(TEST_MODE_CASE_DEF)
	rm -f $(CAPTURE_TEST_MODE_CHECKS)/capture.log.out
	! $(MAKE) --no-print-directory capture-test CAPTURE_DEF=$(TEST_MODE_CASE_DEF) CAPTURE_CHECKS=$(CAPTURE_TEST_MODE_CHECKS) \
	CAPTURE_EXCEPTIONS=$(CAPTURE_EXCEPTION_CASE)
	grep -E '^capture: 0 of [1-9][0-9]* faults observed.*, [0-9]+ patterns \([0-9]+ random, 0 targeted\)' \
	$(CAPTURE_TEST_MODE_CHECKS)/capture.log.out
	grep '^capture: excepted u_regs.u_settings_gate.u_cell/GATE stuck-at-0, proved unobservable' \
	$(CAPTURE_TEST_MODE_CHECKS)/capture.log.out
	grep -q '^CAPTURE FAIL' $(CAPTURE_TEST_MODE_CHECKS)/capture.log.out

# On the commercial layout itself the same exception does not hold, so the test
# must fail on it.
CAPTURE_EXCEPTION_CHECKS = $(CHECKS)/capture_exception

capture-exception-fails: $(CAPTURE_DEF)
	$(MAKE) --no-print-directory $(CAPTURE_CHECKS)/netlist.v
	rm -f $(CAPTURE_EXCEPTION_CHECKS)/capture.log.out
	! $(MAKE) --no-print-directory capture-test CAPTURE_CHECKS=$(CAPTURE_EXCEPTION_CHECKS) \
	CAPTURE_NETLIST=$(CAPTURE_CHECKS)/netlist.v CAPTURE_EXCEPTIONS=$(CAPTURE_EXCEPTION_CASE)
	grep '^capture: the proof of exception u_regs.u_settings_gate.u_cell/GATE stuck-at-0 does not hold' \
	$(CAPTURE_EXCEPTION_CHECKS)/capture.log.out
