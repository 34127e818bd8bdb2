CHECKS = build/checks
SCAN_DEF = $(BUILD)/final/final.def
SCAN_CHECKS = $(CHECKS)/scan
SCAN_STITCH = $(BUILD)/stitch
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
	$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
SRAM_MODELS = $(SRAM_DIR)/verilog/$(SRAM).v $(SRAM_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
KIT_MODELS = $(CELL_MODELS) $(SRAM_MODELS)

XCHECK_BENCH = tests/xcheck/cappadocia_rdo_xcheck_tb.sv
XCHECK_DIR = $(CHECKS)/xcheck

.PHONY: xcheck xcheck-fails xcheck-read-data-gate-fails level-fit-fails scan-shift scan-shift-fails

xcheck: $(XCHECK_DIR)/xcheck.log
xcheck-fails: $(CHECKS)/xcheck_fails/xcheck.log
xcheck-read-data-gate-fails: $(CHECKS)/xcheck_read_data_gate/xcheck.log
level-fit-fails: $(CHECKS)/level_fit_fails/level_out.log
scan-shift: $(SCAN_CHECKS)/scan_shift.log
scan-shift-fails: $(CHECKS)/scan_fails/scan_shift.log

# RESET X CHECK
$(XCHECK_DIR)/xcheck.log: $(RTL_FILES) $(XCHECK_BENCH)
	@mkdir -p $(@D)
	$(call four_state_sim,cappadocia_rdo_xcheck_tb,$(RTL_FILES) $(XCHECK_BENCH),$(KIT_MODELS)) > $@.new 2>&1; \
	status=$$?; grep -E '^(xcheck|XCHECK|ERROR)' $@.new; mv $@.new $@.out; \
	[ $$status -eq 0 ] && grep -q '^XCHECK PASS' $@.out && mv $@.out $@

# The ready register of the port slices loses its reset in a copy of the RTL, so
# src_ready must come out unknown after the reset.
XCHECK_CASE = tests/cases/xcheck_ready_without_reset.patch

$(CHECKS)/xcheck_fails/xcheck.log: $(RTL_FILES) $(XCHECK_BENCH) $(XCHECK_CASE)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp --parents $(RTL_FILES) $(@D)
	patch -p1 -d $(@D) < $(XCHECK_CASE)
	! $(call four_state_sim,cappadocia_rdo_xcheck_tb,$(addprefix $(@D)/,$(RTL_FILES)) $(XCHECK_BENCH),$(KIT_MODELS)) \
	> $@.new 2>&1
	grep -m1 'src_ready is x' $@.new && mv $@.new $@

# A surviving mutant of the RTL drops the reset term from the enable of the AXI
# read data gate, so the read response and data registers keep their unknown
# start value. The two-state bench cannot see it, and the check must.
XCHECK_READ_CASE = tests/cases/xcheck_read_data_gate.patch

$(CHECKS)/xcheck_read_data_gate/xcheck.log: $(RTL_FILES) $(XCHECK_BENCH) $(XCHECK_READ_CASE)
	rm -rf $(@D)
	mkdir -p $(@D)
	cp --parents $(RTL_FILES) $(@D)
	patch -p1 -d $(@D) < $(XCHECK_READ_CASE)
	! $(call four_state_sim,cappadocia_rdo_xcheck_tb,$(addprefix $(@D)/,$(RTL_FILES)) $(XCHECK_BENCH),$(KIT_MODELS)) \
	> $@.new 2>&1
	grep -m1 's_axil_rresp is x' $@.new && mv $@.new $@

# LEVEL WIDTH BOUND
# A unit bench passes levels of -4096 and 4095 through the level FIFO, which must
# keep them, and then writes a level of 4096. The assertion on the 13-bit bound
# must stop that run.
LEVEL_FIT_CASE = tests/cases/level_out_wide_level_tb.sv

$(CHECKS)/level_fit_fails/level_out.log: $(RTL_FILES) $(LEVEL_FIT_CASE)
	@mkdir -p $(@D)
	! $(call four_state_sim,level_out_wide_level_tb,$(RTL_FILES) $(LEVEL_FIT_CASE),$(KIT_MODELS)) > $@.new 2>&1
	grep -m1 'passed through the FIFO unchanged' $@.new
	grep -m1 'levels_fit_entry' $@.new && mv $@.new $@

# SCAN SHIFT
# The netlist is written from a routed layout's DEF (SCAN_DEF, the commercial one
# unless given), and the chain lengths come from the stitching stage's report of
# its chains (in SCAN_STITCH).
SCAN_BENCH = tests/scan/cappadocia_rdo_scan_tb.sv
SCAN_NETLIST = $(SCAN_CHECKS)/netlist.v
SCAN_CHAINS = $(SCAN_CHECKS)/chains.txt

$(SCAN_NETLIST): $(SCAN_DEF) tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DEF=$(SCAN_DEF) NETLIST_OUT=$@ $(OPENROAD) tests/scan/write_netlist.tcl \
	> $(@D)/write_netlist.log 2>&1 || { tail -20 $(@D)/write_netlist.log; exit 1; }

$(SCAN_CHAINS): $(SCAN_STITCH)/stitch.odb $(SCAN_NETLIST) tests/scan/chains.tcl
	@mkdir -p $(@D)
	tclsh tests/scan/chains.tcl $(SCAN_STITCH)/stitch.log $(SCAN_NETLIST) $@

$(SCAN_CHECKS)/scan_shift.log: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BENCH)
	$(call four_state_sim,cappadocia_rdo_scan_tb,$(SCAN_BENCH) $(SCAN_NETLIST),$(KIT_MODELS),+chains=$(SCAN_CHAINS)) \
	> $@.new 2>&1; status=$$?; grep -E '^(scan|SCAN|ERROR)' $@.new; mv $@.new $@.out; \
	[ $$status -eq 0 ] && grep -q '^SCAN SHIFT PASS' $@.out && mv $@.out $@

# One scan connection is cut in a copy of the netlist, and then one chain is
# described a flop longer than stitched. Both runs must fail on their chain.
$(CHECKS)/scan_fails/scan_shift.log: $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BENCH) tests/cases/cut_scan_connection.tcl
	@mkdir -p $(@D)
	tclsh tests/cases/cut_scan_connection.tcl $(SCAN_NETLIST) $(@D)/cut.v
	! $(call four_state_sim,cappadocia_rdo_scan_tb,$(SCAN_BENCH) $(@D)/cut.v,$(KIT_MODELS),+chains=$(SCAN_CHAINS)) \
	> $(@D)/cut.log 2>&1
	grep -m1 -E 'chain [0-9]+ .*scan_out is [xz]' $(@D)/cut.log
	awk '$$1 == 0 { $$2 += 1 } { print }' $(SCAN_CHAINS) > $(@D)/miscounted.txt
	! $(call four_state_sim,cappadocia_rdo_scan_tb,$(SCAN_BENCH) $(SCAN_NETLIST),$(KIT_MODELS),+chains=$(@D)/miscounted.txt) \
	> $(@D)/miscounted.log 2>&1
	grep -m1 -E 'chain 0 .*scan_out (is|first)' $(@D)/miscounted.log
	cat $(@D)/cut.log $(@D)/miscounted.log > $@
