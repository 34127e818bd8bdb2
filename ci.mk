CI_BUILD = build/ci
CI_THREADS = 4
SIGNOFF_CONFIG = signoff/$(DESIGN_TOP).toml

FAST_LIB ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
FAST_MACRO_LIBS ?= $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
export FAST_LIB FAST_MACRO_LIBS

.PHONY: ci ci-signoff ci-signoff-fast ci-early equivalence equivalence-fails

# LANDING CHECK
# Each step runs to its end before the next starts, in this order.
ci_step = @echo "ci: $(1)"; start=$$(date +%s); $(MAKE) --no-print-directory $(2) || exit 1; \
	echo "ci: $(1) done in $$(($$(date +%s) - start)) s"

ci:
	$(call ci_step,sign-off of the sources,ci-signoff)
	$(call ci_step,sign-off of the speed grade's configuration,ci-signoff-fast)
	$(call ci_step,bench at both sample rates,bench-runs bench-four-state)
	$(call ci_step,port tests and their failing cases,-j 4 ports-tests ports-four-state ports-tests-fails)
	$(call ci_step,flow through stitching,ci-flow)
	$(call ci_step,equivalence of the stitched netlist,equivalence)
	$(call ci_step,early sign-off of the stitched layout,ci-early)
	$(call ci_step,floorplan and scan check,$(BUILD)/stitch/floorplan_check.log)
	$(call ci_step,formal proofs,-j 6 formal)
	$(call ci_step,four-state reset check,xcheck)
	$(call ci_step,checks on bad inputs,test-checks equivalence-fails bench-positions-fails bench-reset-rule-fails \
	bench-interval-fails bench-entry-width-fails level-fit-fails xcheck-fails xcheck-read-data-gate-fails formal-fails)

# SIGN-OFF
ci-signoff:
	signoff run $(SIGNOFF_CONFIG) -j $(CI_THREADS) --only lock,design,bench,mutants,coverage --out $(CI_BUILD)/signoff

# The speed grade has the same sources, whose bench runs above, and its own
# limits, constraints and design description.
ci-signoff-fast:
	signoff run signoff/$(DESIGN_TOP)_fast.toml -j $(CI_THREADS) --only lock,design --out $(CI_BUILD)/signoff_fast

ci-early: $(BUILD)/stitch/stitch.odb
	signoff run $(SIGNOFF_CONFIG) -j $(CI_THREADS) --early $(BUILD)/stitch/stitch.def --out $(CI_BUILD)/early

# EQUIVALENCE
# The stitched netlist is proved against the RTL. Synthesis runs once more to
# write its inner stages, which guide the proof, and must give the flow's netlist.
# Each proof runs in a folder of its own, with its inputs in in/.
EQUIV_DIR = $(CI_BUILD)/equiv
EQUIV_CLOCKS = clk axil_clk
EQUIV_HELD = scan_en=0
EQUIV_REMOVED_PORTS = scan_out

equivalence: $(EQUIV_DIR)/equiv.log
equivalence-fails: $(CI_BUILD)/equiv_fails/equiv.log

$(CI_BUILD)/synth/synth.v: $(BUILD)/synth/inputs.sha $(BUILD)/synth/synth.v
	rm -rf $(@D) $(EQUIV_DIR)/in/stages
	mkdir -p $(@D) $(EQUIV_DIR)/in
	SYNTH_OUT_DIR=$(@D) SYNTH_STAGES_DIR=$(EQUIV_DIR)/in/stages RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(SDC_FUNC) \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH_STAGES) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@cmp -s $@ $(BUILD)/synth/synth.v || { echo "the stages come from another netlist than $(BUILD)/synth/synth.v"; exit 1; }

$(EQUIV_DIR)/in/reference.v: $(RTL_FILES) $(EQUIV_TOOL_FILES)
	@mkdir -p $(@D)
	$(call equiv_reference,$(EQUIV_REMOVED_PORTS),$@,$(RTL_FILES)) > $(EQUIV_DIR)/reference.log 2>&1 \
	|| { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }

# The full netlist goes to netlist/, the copy without the scan outputs to in/.
$(EQUIV_DIR)/in/stitch.v: $(BUILD)/stitch/stitch.odb scripts/write_netlist.tcl
	@mkdir -p $(@D) $(CI_BUILD)/netlist
	NETLIST_DB=$< NETLIST_OUT=$(CI_BUILD)/netlist/stitch.v NETLIST_FUNCTIONAL_OUT=$@ \
	NETLIST_REMOVED_PORTS="$(EQUIV_REMOVED_PORTS)" $(PNR) scripts/write_netlist.tcl > $(CI_BUILD)/netlist/write_netlist.log 2>&1 \
	|| { tail -20 $(CI_BUILD)/netlist/write_netlist.log; exit 1; }

$(EQUIV_DIR)/equiv.log: $(EQUIV_DIR)/in/reference.v $(EQUIV_DIR)/in/stitch.v $(CI_BUILD)/synth/synth.v $(EQUIV_TOOL_FILES)
	$(call equiv_run,$(EQUIV_DIR),in/reference.v,in/stitch.v,in/stages,$(EQUIV_CLOCKS),$(EQUIV_HELD))
	[ "$$(cat $(EQUIV_DIR)/status)" -eq 0 ] && cp $(EQUIV_DIR)/run.log $@

# One NAND gate of the netlist becomes a NOR, which the checker must find.
EQUIV_CASE = tests/cases/swapped_gate.sed

$(CI_BUILD)/equiv_fails/equiv.log: $(EQUIV_DIR)/in/reference.v $(EQUIV_DIR)/in/stitch.v $(CI_BUILD)/synth/synth.v \
	$(EQUIV_TOOL_FILES) $(EQUIV_CASE)
	rm -rf $(@D)
	mkdir -p $(@D)/in
	cp -rl $(EQUIV_DIR)/in/stages $(EQUIV_DIR)/in/reference.v* $(@D)/in/
	sed -f $(EQUIV_CASE) $(EQUIV_DIR)/in/stitch.v > $(@D)/in/stitch.v
	! cmp -s $(@D)/in/stitch.v $(EQUIV_DIR)/in/stitch.v
	$(call equiv_run,$(@D),in/reference.v,in/stitch.v,in/stages,$(EQUIV_CLOCKS),$(EQUIV_HELD))
	[ "$$(cat $(@D)/status)" -eq $(EQUIV_DIFFERENT_STATUS) ] && cp $(@D)/run.log $@

# OWN LAYOUT CHECKS
# Targets that the sign-off command does not measure, run by make signoff on the
# final layout. FINAL_DEF, FINAL_GDS and FINAL_SPEF_DIR name another layout, for
# example the placed one with FINAL_SPEF_DIR empty, which times it on estimated wires.
FINAL_DEF ?= $(BUILD)/final/final.def
FINAL_GDS ?= $(BUILD)/final/final.gds
FINAL_SPEF_DIR ?= $(or $(SIGNOFF_OUT),build/signoff/$(DESIGN_TOP))/parasitics
LAYOUT_CHECKS = build/layout_checks/$(notdir $(basename $(FINAL_DEF)))
KEEPOUT_SIZE = 260
LAYER_PROPERTIES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
PYTHON_EXE ?= python3

LAYOUT_CHECK_TARGETS = check-hold-cells check-utilization check-pin-sides check-gds-layers eco-budget
OWN_CHECKS += $(LAYOUT_CHECK_TARGETS) $(addsuffix -fails,$(LAYOUT_CHECK_TARGETS))

.PHONY: layout-checks layout-checks-fails $(LAYOUT_CHECK_TARGETS) $(addsuffix -fails,$(LAYOUT_CHECK_TARGETS))

layout-checks: $(LAYOUT_CHECK_TARGETS)
layout-checks-fails: $(addsuffix -fails,$(LAYOUT_CHECK_TARGETS))

# $(call layout_case,SCRIPT,INPUT DEF,OUTPUT DEF) writes a bad copy of a layout.
layout_case = CASE_INPUT=$(2) CASE_OUTPUT=$(3) $(OPENROAD) $(1) > $(basename $(3))_case.log 2>&1 \
	|| { tail -20 $(basename $(3))_case.log; exit 1; }

# HOLD CELLS
check-hold-cells: $(FINAL_DEF) scripts/check_hold_cells.tcl
	@mkdir -p $(LAYOUT_CHECKS)
	CHECK_DEF=$< $(OPENROAD) scripts/check_hold_cells.tcl > $(LAYOUT_CHECKS)/hold_cells.log 2>&1; status=$$?; \
	grep -E '^(pass|FAIL|hold|  )' $(LAYOUT_CHECKS)/hold_cells.log; exit $$status

check-hold-cells-fails: $(FINAL_DEF) scripts/check_hold_cells.tcl tests/cases/hold_cells.tcl
	@mkdir -p $(LAYOUT_CHECKS)/cases
	$(call layout_case,tests/cases/hold_cells.tcl,$<,$(LAYOUT_CHECKS)/cases/hold_cells.def)
	! CHECK_DEF=$(LAYOUT_CHECKS)/cases/hold_cells.def $(OPENROAD) scripts/check_hold_cells.tcl \
	> $(LAYOUT_CHECKS)/cases/hold_cells.log 2>&1
	grep '^FAIL hold-cells' $(LAYOUT_CHECKS)/cases/hold_cells.log

# UTILIZATION AND PIN SIDES
# Both are items of the floorplan check, which is run once on the layout and read
# here item by item.
$(LAYOUT_CHECKS)/floorplan.log: $(FINAL_DEF) scripts/check_floorplan.tcl flow/settings.tcl
	@mkdir -p $(@D)
	CHECK_DEF=$< $(OPENROAD) scripts/check_floorplan.tcl > $@ 2>&1 || true

check-utilization: $(LAYOUT_CHECKS)/floorplan.log
	@grep -E '^(pass|FAIL) +utilization' $< || { echo "FAIL utilization: not measured, see $<"; exit 1; }
	@! grep -q '^FAIL +utilization' $<

check-pin-sides: $(LAYOUT_CHECKS)/floorplan.log
	@grep -E '^(pass|FAIL) +pins' $< || { echo "FAIL pins: not measured, see $<"; exit 1; }
	@! grep -q '^FAIL +pins' $<

check-utilization-fails: $(FINAL_DEF) scripts/check_floorplan.tcl tests/cases/crowded_core.tcl
	@mkdir -p $(LAYOUT_CHECKS)/cases
	$(call layout_case,tests/cases/crowded_core.tcl,$<,$(LAYOUT_CHECKS)/cases/crowded_core.def)
	! CHECK_DEF=$(LAYOUT_CHECKS)/cases/crowded_core.def $(OPENROAD) scripts/check_floorplan.tcl \
	> $(LAYOUT_CHECKS)/cases/crowded_core.log 2>&1
	grep '^FAIL utilization' $(LAYOUT_CHECKS)/cases/crowded_core.log

check-pin-sides-fails: $(FINAL_DEF) scripts/check_floorplan.tcl tests/cases/moved_pin.tcl
	@mkdir -p $(LAYOUT_CHECKS)/cases
	$(call layout_case,tests/cases/moved_pin.tcl,$<,$(LAYOUT_CHECKS)/cases/moved_pin.def)
	! CHECK_DEF=$(LAYOUT_CHECKS)/cases/moved_pin.def $(OPENROAD) scripts/check_floorplan.tcl \
	> $(LAYOUT_CHECKS)/cases/moved_pin.log 2>&1
	grep '^FAIL pins .*lvl_last on the west edge' $(LAYOUT_CHECKS)/cases/moved_pin.log

# KEEP-OUT AND CHIP LAYER IN THE GDS
# TopMetal2 belongs to the chip, and nothing of the block may lie in the keep-out.
gds_layers = $(PYTHON_EXE) scripts/check_gds_layers.py $(1) $(FINAL_DEF) --layer-properties $(LAYER_PROPERTIES) \
	--keepout $(KEEPOUT_SIZE) --chip-layer TopMetal2 --boundary-layer prBoundary

check-gds-layers: $(FINAL_GDS) $(FINAL_DEF) scripts/check_gds_layers.py
	@mkdir -p $(LAYOUT_CHECKS)
	$(call gds_layers,$<) > $(LAYOUT_CHECKS)/gds_layers.log 2>&1; status=$$?; \
	cat $(LAYOUT_CHECKS)/gds_layers.log; exit $$status

check-gds-layers-fails: $(FINAL_GDS) $(FINAL_DEF) scripts/check_gds_layers.py tests/cases/gds_keepout_shapes.py
	@mkdir -p $(LAYOUT_CHECKS)/cases
	$(PYTHON_EXE) tests/cases/gds_keepout_shapes.py $< $(LAYOUT_CHECKS)/cases/gds_keepout_shapes.gds
	! $(call gds_layers,$(LAYOUT_CHECKS)/cases/gds_keepout_shapes.gds) > $(LAYOUT_CHECKS)/cases/gds_keepout_shapes.log 2>&1
	grep '^FAIL keep-out' $(LAYOUT_CHECKS)/cases/gds_keepout_shapes.log
	grep '^FAIL TopMetal2' $(LAYOUT_CHECKS)/cases/gds_keepout_shapes.log

# ECO BUDGET
# Hold endpoints and nets that the industrial limits would break, in each mode at
# both corners, against the ECO's share of the instances.
eco_budget = CHECK_DEF=$(FINAL_DEF) CHECK_SPEF_DIR=$(FINAL_SPEF_DIR) CHECK_MODE=$(1) CHECK_SDC=$(2) BUDGET_LIST=$(3) \
	$(OPENROAD) -threads $(FLOW_THREADS) scripts/report_eco_budget.tcl > $(basename $(3)).log 2>&1; status=$$?; \
	grep -E '^(budget|FAIL)' $(basename $(3)).log; [ $$status -eq 0 ]

eco-budget: $(FINAL_DEF) scripts/report_eco_budget.tcl scripts/eco_budget_total.tcl $(SDC_FUNC) $(SDC_SHIFT)
	@mkdir -p $(LAYOUT_CHECKS)
	@$(call eco_budget,func,$(SDC_FUNC),$(LAYOUT_CHECKS)/eco_budget_func.list)
	@$(call eco_budget,shift,$(SDC_SHIFT),$(LAYOUT_CHECKS)/eco_budget_shift.list)
	tclsh scripts/eco_budget_total.tcl $(LAYOUT_CHECKS)/eco_budget_func.list $(LAYOUT_CHECKS)/eco_budget_shift.list

# The case constraints give every clock 1 ns of hold uncertainty.
eco-budget-fails: $(FINAL_DEF) scripts/report_eco_budget.tcl scripts/eco_budget_total.tcl tests/cases/hold_uncertainty.sdc
	@mkdir -p $(LAYOUT_CHECKS)/cases
	@$(call eco_budget,func,tests/cases/hold_uncertainty.sdc,$(LAYOUT_CHECKS)/cases/eco_budget.list)
	! tclsh scripts/eco_budget_total.tcl $(LAYOUT_CHECKS)/cases/eco_budget.list > $(LAYOUT_CHECKS)/cases/eco_budget_total.log
	grep '^FAIL eco-budget' $(LAYOUT_CHECKS)/cases/eco_budget_total.log
