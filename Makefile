DESIGN_TOP = cappadocia_rdo
BUILD = build/flow
ECO_BUILD = build/eco
FAST_BUILD = build/fast
FAST_LAYOUT = $(FAST_BUILD)/eco/eco
FLOW_THREADS = 4
ROUTE_THREADS = 8

include tools/tools.mk
include tools/capture_sim.mk

# KIT
# Cells and technology from the open flow's IHP platform, which sign-off reads too,
# and the SRAM from the kit.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SLOW_MACRO_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
FAST_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
FAST_MACRO_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
TECH_LEF = $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF = $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
MACRO_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef
CLOCK_GATE_CELL = sg13g2_slgcp_1

# DESIGN
RTL_FILES = rtl/rdo_pkg.sv $(filter-out rtl/rdo_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC = constraints/$(DESIGN_TOP)_func.sdc
SDC_SHIFT = constraints/$(DESIGN_TOP)_shift.sdc

# Layout checks and pictures read the DEF in OpenROAD.
OPENROAD = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit

export DESIGN_TOP PLATFORM_DIR SLOW_LIB SLOW_MACRO_LIBS FAST_LIB FAST_MACRO_LIBS TECH_LEF CELL_LEF MACRO_LEFS
export CLOCK_GATE_CELL SDC_FUNC SDC_SHIFT FLOW_THREADS

FLOW_COMMON = flow/load.tcl flow/settings.tcl flow/release_12_lef.tsv $(SDC_FUNC) $(PNR_TOOL_FILES) $(SLOW_LIB) \
	$(SLOW_MACRO_LIBS) $(FAST_LIB) $(FAST_MACRO_LIBS)

.DELETE_ON_ERROR:
.PHONY: synth trial-synth floorplan place cts route final ci-flow picture test-checks signoff clean-flow FORCE

synth: $(BUILD)/synth/synth.v
floorplan: $(BUILD)/floorplan/floorplan.odb
place: $(BUILD)/place/place_timing.rpt $(BUILD)/place/floorplan_check.log
cts: $(BUILD)/cts/cts.odb
route: $(BUILD)/route/route.odb
final: $(BUILD)/final/final.odb $(BUILD)/final/final.gds
ci-flow: $(BUILD)/stitch/flow_check_func.log $(BUILD)/stitch/flow_check_shift.log \
	$(BUILD)/stitch/floorplan_check.log
picture: doc/layout.png
test-checks: $(BUILD)/tests/rotated_macro.log $(BUILD)/tests/unmatched_constraint.log

# A stamp holds the hash of a stage's inputs and changes only when their content
# does, so a stage reruns on a real change and not on a newer date.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FUNC) $(SYNTH_TOOL_FILES) $(SLOW_LIB) $(SLOW_MACRO_LIBS) $(TECH_LEF),$(RTL_FILES) $(SYNTH_THREADS) $(SYNTH_DONT_USE))

$(BUILD)/synth/synth.v: $(BUILD)/synth/inputs.sha
	SYNTH_OUT_DIR=$(@D) RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(SDC_FUNC) \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/synth.log

# TRIAL SYNTHESES
# Both values of SAMPLES_PER_CYCLE with the flow's settings: once flat for the
# totals, and once with the modules kept apart (logic still optimised over their
# borders) for the cells by unit.
TRIAL = build/trial
TRIAL_VALUES = 2 4
trial-synth: $(foreach value,$(TRIAL_VALUES),$(TRIAL)/spc$(value)/units.txt)
.PRECIOUS: $(TRIAL)/spc%/inputs.sha

$(TRIAL)/spc%/inputs.sha: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FUNC) $(SYNTH_TOOL_FILES) scripts/unit_table.py,$* $(SYNTH_THREADS) $(SYNTH_DONT_USE))

$(TRIAL)/spc%/units.txt: $(TRIAL)/spc%/inputs.sha
	@mkdir -p $(@D)/flat $(@D)/units
	SYNTH_OUT_DIR=$(@D)/flat RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(SDC_FUNC) SYNTH_PARAMETERS=SAMPLES_PER_CYCLE=$* \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH) > $(@D)/flat/synth.log 2>&1 || { tail -20 $(@D)/flat/synth.log; exit 1; }
	SYNTH_OUT_DIR=$(@D)/units RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(SDC_FUNC) SYNTH_PARAMETERS=SAMPLES_PER_CYCLE=$* \
	SYNTH_BY_UNIT=1 SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH) > $(@D)/units/synth.log 2>&1 || { tail -20 $(@D)/units/synth.log; exit 1; }
	{ echo "SAMPLES_PER_CYCLE = $*"; cat $(@D)/flat/synth_summary.txt; \
	  grep -E '^(worst slack|cells|registers)' $(@D)/flat/synth.log; \
	  python3 scripts/unit_table.py $(@D)/units/synth_units.txt $(DESIGN_TOP); } > $@.new
	mv $@.new $@
	@cat $@

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own, with a DEF.
# A fourth argument sets the stage's own thread count.
define layout_stage
$(BUILD)/$(1)/inputs.sha: $(3) FORCE
	$$(call stamp,$(2) $(3) $(FLOW_COMMON),$(or $(4),$(FLOW_THREADS)))

$(BUILD)/$(1)/$(1).odb $(BUILD)/$(1)/$(1).def &: $(BUILD)/$(1)/inputs.sha
	STAGE_DIR=$$(@D) $(if $(filter %.v,$(3)),NETLIST=$(3),STAGE_INPUT=$(3)) FLOW_THREADS=$(or $(4),$(FLOW_THREADS)) \
	$$(PNR) $(2) > $$(@D)/$(1).log 2>&1 || { tail -30 $$(@D)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,floorplan,flow/floorplan.tcl,$(BUILD)/synth/synth.v))
$(eval $(call layout_stage,scan,flow/scan_replace.tcl,$(BUILD)/floorplan/floorplan.odb))
$(eval $(call layout_stage,pdn,flow/power_grid.tcl,$(BUILD)/scan/scan.odb))
$(eval $(call layout_stage,global,flow/place_global.tcl,$(BUILD)/pdn/pdn.odb))
$(eval $(call layout_stage,stitch,flow/scan_stitch.tcl,$(BUILD)/global/global.odb))
$(eval $(call layout_stage,place,flow/place_detail.tcl,$(BUILD)/stitch/stitch.odb))
$(eval $(call layout_stage,resize,flow/place_repair.tcl,$(BUILD)/place/place.odb))
$(eval $(call layout_stage,cts,flow/clock_tree.tcl,$(BUILD)/resize/resize.odb))
$(eval $(call layout_stage,groute,flow/route_global.tcl,$(BUILD)/cts/cts.odb))
$(eval $(call layout_stage,route,flow/route_detail.tcl,$(BUILD)/groute/groute.odb,$(ROUTE_THREADS)))
$(eval $(call layout_stage,final,flow/finish.tcl,$(BUILD)/route/route.odb))

$(BUILD)/place/place_timing.rpt: $(BUILD)/place/place.odb flow/report_timing.tcl
	STAGE_DIR=$(@D) STAGE_INPUT=$< $(PNR) flow/report_timing.tcl > $(@D)/report_timing.log 2>&1 \
	|| { tail -30 $(@D)/report_timing.log; exit 1; }
	@sed -n '1,17p' $@

# CHECKS
# Unconstrained endpoints, constraints that match nothing, illegal macros and
# unconnected supplies, once for each mode.
$(BUILD)/stitch/flow_check_%.log: $(BUILD)/stitch/stitch.odb flow/check_flow.tcl constraints/$(DESIGN_TOP)_%.sdc
	STAGE_DIR=$(@D) STAGE_INPUT=$< STAGE_SDC=constraints/$(DESIGN_TOP)_$*.sdc \
	$(PNR) flow/check_flow.tcl > $@.new 2>&1; status=$$?; grep '^check' $@.new; \
	mv $@.new $@.out; [ $$status -eq 0 ] && mv $@.out $@

# Floorplan and scan targets, on the DEF of a stage.
define floorplan_check
$(BUILD)/$(1)/floorplan_check.log: $(BUILD)/$(1)/$(1).odb scripts/check_floorplan.tcl flow/settings.tcl
	CHECK_DEF=$(BUILD)/$(1)/$(1).def $$(OPENROAD) scripts/check_floorplan.tcl > $$@.new 2>&1; status=$$$$?; \
	grep -E '^(pass|FAIL|note|floorplan)' $$@.new; mv $$@.new $$@.out; [ $$$$status -eq 0 ] && mv $$@.out $$@
endef

$(eval $(call floorplan_check,stitch))
$(eval $(call floorplan_check,place))

$(BUILD)/place/place.png: $(BUILD)/place/place.odb scripts/layout_picture.tcl
	PICTURE_DEF=$(BUILD)/place/place.def PICTURE_PNG=$@ $(OPENROAD) scripts/layout_picture.tcl > $(@D)/picture.log 2>&1

# GDS
# The routed DEF with the kit's cell and SRAM layouts, merged in KLayout.
CELL_GDS = $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
MACRO_GDS = $(SRAM_DIR)/gds/$(SRAM).gds
PYTHON_EXE ?= python3

$(BUILD)/final/gds.sha: $(BUILD)/final/final.odb FORCE
	$(call stamp,$(BUILD)/final/final.def flow/merge_gds.py)

$(BUILD)/final/final.gds: $(BUILD)/final/gds.sha
	CELL_GDS="$(CELL_GDS)" MACRO_GDS="$(MACRO_GDS)" $(PYTHON_EXE) flow/merge_gds.py $(@D)/final.def $@ \
	> $(@D)/merge_gds.log 2>&1 || { tail -20 $(@D)/merge_gds.log; exit 1; }
	@tail -1 $(@D)/merge_gds.log

# The committed picture is drawn from the routed DEF in KLayout, with the cells
# coloured by unit and without fill or power grid, so that it stays near 80 kB.
doc/layout.png: $(BUILD)/final/final.odb scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $(BUILD)/final/final.def $(BUILD)/final/layout.png 900 > $(BUILD)/final/picture.log 2>&1 \
	|| { tail -5 $(BUILD)/final/picture.log; exit 1; }
	cp $(BUILD)/final/layout.png $@
	@tail -1 $(BUILD)/final/picture.log

# SIGN-OFF
# Three levels are built and signed off: the commercial layout
# from the flow above, the industrial ECO on it (eco/eco.mk) and the 160 MHz
# speed grade (flow/fast.mk). The commercial and industrial sign-offs run side by
# side, then the speed grade's. Then come the project's own checks, on each layout
# with the parasitics of its own sign-off.
SIGNOFF_OUT = build/signoff/full
SIGNOFF_ECO_OUT = build/signoff/eco
SIGNOFF_THREADS = 7
SIGNOFF_FLAGS =
SIGNOFF_ECO_FLAGS = $(SIGNOFF_FLAGS)
SIGNOFF_FAST_FLAGS = $(SIGNOFF_FLAGS)

# The commercial layout's own checks and those of the RTL. ci.mk adds the
# layout checks with their failing cases, and tests/lockstep/lockstep.mk
# defines the lockstep targets.
OWN_CHECKS = xcheck xcheck-fails xcheck-read-data-gate-fails ports-tests ports-four-state ports-tests-fails \
	scan-shift scan-shift-fails sram-lead \
	capture-test capture-test-fails capture-exception-fails test-enable test-enable-fails lef-check lef-check-fails \
	lockstep lockstep-fails lockstep-x lockstep-x-fails power-breakdown power-breakdown-fails \
	industrial-power-breakdown
FORMAL_JOBS = 4
ECO_CHECKS = eco-changes eco-record eco-fails eco-record-fails eco-changes-fails
INDUSTRIAL_LAYOUT_CHECKS = check-hold-cells check-utilization check-pin-sides check-gds-layers

signoff_run = signoff run signoff/$(1).toml -j $(SIGNOFF_THREADS) $(2) --out $(3) > $(3).log 2>&1

.PHONY: industrial-checks industrial-layout-checks industrial-scan-shift industrial-capture-test
signoff: $(BUILD)/final/final.odb $(BUILD)/final/final.gds $(ECO_BUILD)/eco.odb $(ECO_BUILD)/eco.gds \
	$(FAST_BUILD)/synth/synth.v $(FAST_LAYOUT).odb $(FAST_LAYOUT).gds
	@mkdir -p $(dir $(SIGNOFF_OUT))
	status=0; \
	$(call signoff_run,$(DESIGN_TOP),$(SIGNOFF_FLAGS),$(SIGNOFF_OUT)) & commercial=$$!; \
	$(call signoff_run,$(DESIGN_TOP)_eco,$(SIGNOFF_ECO_FLAGS),$(SIGNOFF_ECO_OUT)) & industrial=$$!; \
	wait $$commercial || status=1; wait $$industrial || status=1; \
	$(call signoff_run,$(DESIGN_TOP)_fast,$(SIGNOFF_FAST_FLAGS),$(SIGNOFF_FAST_OUT)) || status=1; \
	grep -h -E '^(SIGNOFF|ERROR|FAIL)' $(SIGNOFF_OUT).log $(SIGNOFF_ECO_OUT).log $(SIGNOFF_FAST_OUT).log; \
	$(MAKE) --no-print-directory -k -j $(FORMAL_JOBS) formal formal-fails formal-power formal-power-fails || status=1; \
	$(MAKE) --no-print-directory -k $(OWN_CHECKS) || status=1; \
	$(MAKE) --no-print-directory -k industrial-checks || status=1; \
	$(MAKE) --no-print-directory -k fast-checks || status=1; exit $$status

# The industrial layout's own checks, on its DEF, GDS and extraction.
industrial-checks: industrial-layout-checks industrial-scan-shift industrial-capture-test $(ECO_CHECKS)

industrial-layout-checks:
	$(MAKE) --no-print-directory -k $(INDUSTRIAL_LAYOUT_CHECKS) FINAL_DEF=$(ECO_BUILD)/eco.def \
	FINAL_GDS=$(ECO_BUILD)/eco.gds SIGNOFF_OUT=$(SIGNOFF_ECO_OUT)

industrial-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_DEF=$(ECO_BUILD)/eco.def SCAN_CHECKS=$(CHECKS)/scan_eco

industrial-capture-test:
	$(MAKE) --no-print-directory capture-test CAPTURE_DEF=$(ECO_BUILD)/eco.def CAPTURE_CHECKS=$(CHECKS)/capture_eco

# The workload power of the industrial layout, by group and unit (flow/power.mk).
.PHONY: industrial-power-breakdown
industrial-power-breakdown:
	$(MAKE) --no-print-directory power-breakdown POWER_DEF=$(ECO_BUILD)/eco.def POWER_NAME=eco

# SRAM CLOCK LEAD
# A figure, not a check: the report fails only where it cannot measure.
.PHONY: sram-lead
sram-lead:
	@mkdir -p $(BUILD)/checks
	CHECK_DEF=$(BUILD)/final/final.def CHECK_SPEF_DIR=$(SIGNOFF_OUT)/parasitics \
	$(OPENROAD) scripts/report_sram_lead.tcl > $(BUILD)/checks/sram_lead.log 2>&1; status=$$?; \
	grep -E '^(FAIL|lead)' $(BUILD)/checks/sram_lead.log; exit $$status

# EXTRA DRC RULES
# The kit's extra rule sets, which the sign-off configurations leave out as at
# a release of a block this size, run on demand on the GDS of each revision and
# of the speed grade. A copy of the level's configuration switches them on, and
# only drc runs. The command stops a rule deck after 180 minutes, times its
# patience. Extra sets 0 and 4, one core each, took 5,375 s and 7,160 s on
# release 1.4 (run 040), but both passed that time-out on release 1.5's three
# GDS files (run 046), with every other set 2.2 to 3.0 times slower than in run
# 040. The copy therefore sets a patience of 3, so a deck may run 540 minutes.
EXTRA_DRC = build/extra_drc
EXTRA_DRC_THREADS = 4
EXTRA_DRC_PATIENCE = 3
EXTRA_DRC_CONFIG_commercial = signoff/$(DESIGN_TOP).toml
EXTRA_DRC_CONFIG_industrial = signoff/$(DESIGN_TOP)_eco.toml
EXTRA_DRC_CONFIG_fast = signoff/$(DESIGN_TOP)_fast.toml
.PHONY: extra-drc extra-drc-commercial extra-drc-industrial extra-drc-fast
extra-drc: extra-drc-commercial extra-drc-industrial extra-drc-fast
extra-drc-commercial: $(BUILD)/final/final.gds
extra-drc-industrial: $(ECO_BUILD)/eco.gds
extra-drc-fast: $(FAST_LAYOUT).gds

extra-drc-commercial extra-drc-industrial extra-drc-fast: extra-drc-%:
	@mkdir -p $(EXTRA_DRC)
	{ echo 'patience = $(EXTRA_DRC_PATIENCE)'; \
	  sed 's/^extra_rules = false/extra_rules = true/' $(EXTRA_DRC_CONFIG_$*); } > $(EXTRA_DRC)/$*.toml
	grep -q '^extra_rules = true' $(EXTRA_DRC)/$*.toml
	signoff validate $(EXTRA_DRC)/$*.toml
	signoff run $(EXTRA_DRC)/$*.toml --only drc -j $(EXTRA_DRC_THREADS) --out $(EXTRA_DRC)/$* \
	> $(EXTRA_DRC)/$*.log 2>&1; status=$$?; tail -5 $(EXTRA_DRC)/$*.log; exit $$status

# The checks must fail on these inputs.
$(BUILD)/tests/rotated_macro.log: $(BUILD)/place/place.odb tests/cases/rotated_macro.tcl scripts/check_floorplan.tcl
	@mkdir -p $(@D)
	CASE_INPUT=$(BUILD)/place/place.def CASE_OUTPUT=$(@D)/rotated_macro.def \
	$(OPENROAD) tests/cases/rotated_macro.tcl > $(@D)/rotated_macro_case.log 2>&1
	! CHECK_DEF=$(@D)/rotated_macro.def $(OPENROAD) scripts/check_floorplan.tcl > $@.new 2>&1
	grep '^FAIL orientation' $@.new && mv $@.new $@

$(BUILD)/tests/unmatched_constraint.log: $(BUILD)/stitch/stitch.odb tests/cases/unmatched_constraint.sdc flow/check_flow.tcl
	@mkdir -p $(@D)
	! STAGE_DIR=$(@D) STAGE_INPUT=$< STAGE_SDC=tests/cases/unmatched_constraint.sdc \
	$(PNR) flow/check_flow.tcl > $@.new 2>&1
	grep -A1 '^check constraints: FAIL' $@.new && mv $@.new $@

clean-flow:
	rm -rf $(BUILD)

FORCE:

include tests/checks.mk
include tests/capture/capture.mk
include tests/bench.mk
include tests/ports/ports.mk
include tests/lockstep/lockstep.mk
include ci.mk
include eco/eco.mk
include tests/test_enable.mk
include flow/handoff.mk
include formal/formal.mk
include flow/check_views.mk
include flow/fast.mk
include flow/power.mk
