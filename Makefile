DESIGN_TOP = cappadocia_rdo
BUILD = build/flow
FLOW_THREADS = 4

include tools/tools.mk

# KIT
# Cells and technology from the open flow's IHP platform, which sign-off reads too,
# and the SRAM from the kit.
PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_2P_256x32_c2_bm_bist
SLOW_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SLOW_MACRO_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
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

export DESIGN_TOP PLATFORM_DIR SLOW_LIB SLOW_MACRO_LIBS TECH_LEF CELL_LEF MACRO_LEFS
export CLOCK_GATE_CELL SDC_FUNC SDC_SHIFT FLOW_THREADS

FLOW_COMMON = flow/load.tcl flow/settings.tcl $(SDC_FUNC) $(PNR_TOOL_FILES) $(SLOW_LIB) $(SLOW_MACRO_LIBS)

.DELETE_ON_ERROR:
.PHONY: synth floorplan place ci-flow picture test-checks clean-flow FORCE

synth: $(BUILD)/synth/synth.v
floorplan: $(BUILD)/floorplan/floorplan.odb
place: $(BUILD)/place/place_timing.rpt $(BUILD)/place/floorplan_check.log
ci-flow: $(BUILD)/stitch/flow_check_func.log $(BUILD)/stitch/flow_check_shift.log \
	$(BUILD)/stitch/floorplan_check.log
picture: $(BUILD)/place/place.png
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

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own, with a DEF.
define layout_stage
$(BUILD)/$(1)/inputs.sha: $(3) FORCE
	$$(call stamp,$(2) $(3) $(FLOW_COMMON),$(FLOW_THREADS))

$(BUILD)/$(1)/$(1).odb: $(BUILD)/$(1)/inputs.sha
	STAGE_DIR=$$(@D) $(if $(filter %.v,$(3)),NETLIST=$(3),STAGE_INPUT=$(3)) \
	$$(PNR) $(2) > $$(@D)/$(1).log 2>&1 || { tail -30 $$(@D)/$(1).log; exit 1; }
endef

$(eval $(call layout_stage,floorplan,flow/floorplan.tcl,$(BUILD)/synth/synth.v))
$(eval $(call layout_stage,scan,flow/scan_replace.tcl,$(BUILD)/floorplan/floorplan.odb))
$(eval $(call layout_stage,pdn,flow/power_grid.tcl,$(BUILD)/scan/scan.odb))
$(eval $(call layout_stage,global,flow/place_global.tcl,$(BUILD)/pdn/pdn.odb))
$(eval $(call layout_stage,stitch,flow/scan_stitch.tcl,$(BUILD)/global/global.odb))
$(eval $(call layout_stage,place,flow/place_detail.tcl,$(BUILD)/stitch/stitch.odb))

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
