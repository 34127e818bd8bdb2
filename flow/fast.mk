# 160 MHZ SPEED GRADE
# The commercial revision's RTL with the core clock at 6.25 ns, in the
# commercial layout's outline and with its pins. The flow's stages are the ones
# of the 143 MHz grade, run on the grade's own constraints and settings into a
# folder of their own. Only the floorplan differs, since it takes the outline
# and pins from the routed commercial layout rather than sizing them. The grade
# builds into FAST_BUILD (set in the Makefile).
FAST_SDC_FUNC = constraints/$(DESIGN_TOP)_fast_func.sdc
FAST_SDC_SHIFT = constraints/$(DESIGN_TOP)_fast_shift.sdc
FAST_SETTINGS = flow/fast_settings.tcl
FAST_REFERENCE_DEF = $(BUILD)/final/final.def
FAST_ROUTED_SPEF = $(foreach corner,$(CORNERS),$(FAST_BUILD)/final/spef/$(corner).spef)
FAST_SPEF = $(foreach corner,$(CORNERS),$(FAST_BUILD)/eco/spef/$(corner).spef)
FAST_ENV = SDC_FUNC=$(FAST_SDC_FUNC) SDC_SHIFT=$(FAST_SDC_SHIFT) FLOW_GRADE_SETTINGS=$(FAST_SETTINGS)
FAST_COMMON = flow/load.tcl flow/settings.tcl $(FAST_SETTINGS) $(FAST_SDC_FUNC) $(PNR_TOOL_FILES) $(SLOW_LIB) \
	$(SLOW_MACRO_LIBS) $(FAST_LIB) $(FAST_MACRO_LIBS)

.PHONY: fast-synth fast-floorplan fast-place fast-cts fast-groute fast-route fast-final
fast-synth: $(FAST_BUILD)/synth/synth.v
fast-floorplan: $(FAST_BUILD)/floorplan/floorplan.odb
fast-place: $(FAST_BUILD)/place/place_timing.rpt
fast-cts: $(FAST_BUILD)/cts/cts.odb
fast-groute: $(FAST_BUILD)/groute/groute.odb
fast-route: $(FAST_BUILD)/route/route.odb
fast-final: $(FAST_BUILD)/final/final.odb $(FAST_BUILD)/final/final.gds

# SYNTHESIS
$(FAST_BUILD)/synth/inputs.sha: $(RTL_FILES) FORCE
	$(call stamp,$(RTL_FILES) $(FAST_SDC_FUNC) $(SYNTH_TOOL_FILES) $(SLOW_LIB) $(SLOW_MACRO_LIBS) $(TECH_LEF),$(RTL_FILES) $(SYNTH_THREADS) $(SYNTH_DONT_USE))

$(FAST_BUILD)/synth/synth.v: $(FAST_BUILD)/synth/inputs.sha
	SYNTH_OUT_DIR=$(@D) RTL_FILES="$(RTL_FILES)" SYNTH_SDC=$(FAST_SDC_FUNC) \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/synth.log

# LAYOUT STAGES
# $(call fast_stage,NAME,SCRIPT,INPUT,THREADS,MORE INPUTS)
define fast_stage
$(FAST_BUILD)/$(1)/inputs.sha: $(3) $(5) FORCE
	$$(call stamp,$(2) $(3) $(5) $(FAST_COMMON),$(or $(4),$(FLOW_THREADS)))

$(FAST_BUILD)/$(1)/$(1).odb: $(FAST_BUILD)/$(1)/inputs.sha
	$(FAST_ENV) STAGE_DIR=$$(@D) $(if $(filter %.v,$(3)),NETLIST=$(3),STAGE_INPUT=$(3)) FLOW_THREADS=$(or $(4),$(FLOW_THREADS)) \
	FLOORPLAN_DEF=$(FAST_REFERENCE_DEF) $$(PNR) $(2) > $$(@D)/$(1).log 2>&1 || { tail -30 $$(@D)/$(1).log; exit 1; }
endef

$(eval $(call fast_stage,floorplan,flow/floorplan_fixed.tcl,$(FAST_BUILD)/synth/synth.v,,$(FAST_REFERENCE_DEF)))
$(eval $(call fast_stage,scan,flow/scan_replace.tcl,$(FAST_BUILD)/floorplan/floorplan.odb))
$(eval $(call fast_stage,pdn,flow/power_grid.tcl,$(FAST_BUILD)/scan/scan.odb))
$(eval $(call fast_stage,global,flow/place_global.tcl,$(FAST_BUILD)/pdn/pdn.odb))
$(eval $(call fast_stage,stitch,flow/scan_stitch.tcl,$(FAST_BUILD)/global/global.odb))
$(eval $(call fast_stage,place,flow/place_detail.tcl,$(FAST_BUILD)/stitch/stitch.odb))
$(eval $(call fast_stage,resize,flow/place_repair.tcl,$(FAST_BUILD)/place/place.odb))
$(eval $(call fast_stage,cts,flow/clock_tree.tcl,$(FAST_BUILD)/resize/resize.odb))
$(eval $(call fast_stage,groute,flow/route_global.tcl,$(FAST_BUILD)/cts/cts.odb))
$(eval $(call fast_stage,route,flow/route_detail.tcl,$(FAST_BUILD)/groute/groute.odb,$(ROUTE_THREADS)))
$(eval $(call fast_stage,final,flow/finish.tcl,$(FAST_BUILD)/route/route.odb))

# Worst placed paths at the slow corner, ideal clocks, and a trial global route.
$(FAST_BUILD)/place/place_timing.rpt: $(FAST_BUILD)/place/place.odb flow/report_timing.tcl
	$(FAST_ENV) STAGE_DIR=$(@D) STAGE_INPUT=$< $(PNR) flow/report_timing.tcl > $(@D)/report_timing.log 2>&1 \
	|| { tail -30 $(@D)/report_timing.log; exit 1; }
	@sed -n '1,17p' $@

# GDS
$(FAST_BUILD)/final/gds.sha: $(FAST_BUILD)/final/final.odb FORCE
	$(call stamp,$(FAST_BUILD)/final/final.def flow/merge_gds.py)

$(FAST_BUILD)/final/final.gds: $(FAST_BUILD)/final/gds.sha
	CELL_GDS="$(CELL_GDS)" MACRO_GDS="$(MACRO_GDS)" $(PYTHON_EXE) flow/merge_gds.py $(@D)/final.def $@ \
	> $(@D)/merge_gds.log 2>&1 || { tail -20 $(@D)/merge_gds.log; exit 1; }
	@tail -1 $(@D)/merge_gds.log

# PATH CLASSES
# The worst setup path of each endpoint near failing, by class of the time budget
# and by unit, after placement (ideal clocks), the clock tree, global routing and
# on the routed layout.
.PHONY: fast-path-classes
fast-path-classes: $(foreach stage,place cts groute final,$(FAST_BUILD)/$(stage)/path_classes.rpt)

define fast_path_classes
$(FAST_BUILD)/$(1)/path_classes.rpt: $(FAST_BUILD)/$(1)/$(1).odb flow/report_path_classes.tcl
	$(FAST_ENV) STAGE_DIR=$$(@D) STAGE_INPUT=$$< PATH_CLASS_PROPAGATED=$(2) PATH_CLASS_GLOBAL_ROUTE=$(3) $$(PNR) flow/report_path_classes.tcl \
	> $$(@D)/path_classes.log 2>&1 || { tail -30 $$(@D)/path_classes.log; exit 1; }
	@sed -n '1,14p' $$@
endef
$(eval $(call fast_path_classes,place,0,0))
$(eval $(call fast_path_classes,cts,1,0))
$(eval $(call fast_path_classes,groute,1,1))

# The routed layout, after hold repair, with its extraction at the slow corner.
$(FAST_BUILD)/final/path_classes.rpt: $(FAST_BUILD)/final/final.odb $(FAST_ROUTED_SPEF) flow/report_path_classes.tcl
	$(FAST_ENV) STAGE_DIR=$(@D) STAGE_INPUT=$(FAST_BUILD)/final/final.odb PATH_CLASS_PROPAGATED=1 \
	PATH_CLASS_SPEF=$(FAST_BUILD)/final/spef/slow.spef $(PNR) flow/report_path_classes.tcl \
	> $(@D)/path_classes.log 2>&1 || { tail -30 $(@D)/path_classes.log; exit 1; }
	@sed -n '1,14p' $@

# PARASITICS
# Of the routed layout, for the ECO, and of the ECO's result.
$(FAST_BUILD)/final/spef/inputs.sha: $(FAST_BUILD)/final/final.odb FORCE
	$(call stamp,$(FAST_BUILD)/final/final.def scripts/extract_parasitics.tcl)

$(FAST_ROUTED_SPEF) &: $(FAST_BUILD)/final/spef/inputs.sha
	$(call extract,$(FAST_BUILD)/final/final.def,$(FAST_BUILD)/final/spef)

$(FAST_BUILD)/eco/spef/inputs.sha: $(FAST_LAYOUT).odb FORCE
	$(call stamp,$(FAST_LAYOUT).def scripts/extract_parasitics.tcl)

$(FAST_SPEF) &: $(FAST_BUILD)/eco/spef/inputs.sha
	$(call extract,$(FAST_LAYOUT).def,$(FAST_BUILD)/eco/spef)

# ECO
# The last violations of the routed layout are repaired by the ECO stage of the
# industrial revision (eco/eco.tcl) on the grade's own constraints: at most 2% of
# the instances added or resized, no setup lost at the slow corner, and only the
# touched nets routed again. Its figures before and after come from sessions of
# one mode and corner each. FAST_LAYOUT (in the Makefile) is its result, the
# layout that sign-off, the checks and the views read.
FAST_ECO_BUILD = $(FAST_BUILD)/eco
FAST_ECO_BASE = $(FAST_BUILD)/final/final
FAST_ECO_BASE_SPEF = $(FAST_BUILD)/final/spef
FAST_ECO_BEFORE = $(foreach scene,$(SCENES),$(FAST_ECO_BUILD)/before/$(scene).txt)
FAST_ECO_AFTER = $(foreach scene,$(SCENES),$(FAST_ECO_BUILD)/after/$(scene).txt)
FAST_ECO_ENV = SDC_ECO_FUNC=$(FAST_SDC_FUNC) SDC_ECO_SHIFT=$(FAST_SDC_SHIFT)
SIGNOFF_FAST_OUT = build/signoff/fast

.PHONY: fast-eco
fast-eco: $(FAST_LAYOUT).odb $(FAST_LAYOUT).gds

$(FAST_ECO_BUILD)/before/inputs.sha: $(FAST_BUILD)/final/final.odb $(FAST_ROUTED_SPEF) FORCE
	$(call stamp,$(FAST_BUILD)/final/final.odb $(FAST_ROUTED_SPEF) $(FAST_SDC_FUNC) $(FAST_SDC_SHIFT) \
	$(FIGURES_SCRIPTS) $(ALL_LIBS) $(PNR_TOOL_FILES))

$(FAST_ECO_BUILD)/before/%.txt: $(FAST_ECO_BUILD)/before/inputs.sha
	$(FAST_ECO_ENV) FIGURES_MODE=$(word 1,$(subst _, ,$*)) FIGURES_CORNER=$(word 2,$(subst _, ,$*)) \
	FIGURES_DB=$(FAST_BUILD)/final/final.odb FIGURES_SPEF_DIR=$(FAST_BUILD)/final/spef FIGURES_OUT=$@ \
	FLOW_THREADS=$(FIGURES_THREADS) $(PNR) eco/figures.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

$(FAST_ECO_BUILD)/inputs.sha: $(FAST_BUILD)/final/final.odb $(FAST_ROUTED_SPEF) $(FAST_ECO_BEFORE) FORCE
	$(call stamp,$(FAST_BUILD)/final/final.odb $(FAST_ROUTED_SPEF) $(FAST_ECO_BEFORE) $(FAST_SDC_FUNC) \
	$(FAST_SDC_SHIFT) $(ECO_SCRIPTS) $(ALL_LIBS) $(PNR_TOOL_FILES),$(ROUTE_THREADS) $(FLOW_THREADS))

$(FAST_LAYOUT).odb $(FAST_LAYOUT).def $(FAST_ECO_BUILD)/changes.txt $(FAST_ECO_AFTER) &: $(FAST_ECO_BUILD)/inputs.sha
	$(FAST_ECO_ENV) $(call eco_stage,$(FAST_ECO_BUILD),$(FAST_SDC_FUNC),$(FAST_ECO_BASE),$(FAST_ECO_BASE_SPEF),$(FAST_ECO_BUILD)/before) \
	> $(FAST_ECO_BUILD)/eco.log 2>&1 || { tail -20 $(FAST_ECO_BUILD)/eco.log; exit 1; }
	@grep -E '^eco: [0-9]+ cells added' $(FAST_ECO_BUILD)/eco.log

$(FAST_ECO_BUILD)/gds.sha: $(FAST_LAYOUT).odb FORCE
	$(call stamp,$(FAST_LAYOUT).def flow/merge_gds.py)

$(FAST_LAYOUT).gds: $(FAST_ECO_BUILD)/gds.sha
	CELL_GDS="$(CELL_GDS)" MACRO_GDS="$(MACRO_GDS)" $(PYTHON_EXE) flow/merge_gds.py $(FAST_LAYOUT).def $@ \
	> $(FAST_ECO_BUILD)/merge_gds.log 2>&1 || { tail -20 $(FAST_ECO_BUILD)/merge_gds.log; exit 1; }
	@tail -1 $(FAST_ECO_BUILD)/merge_gds.log

# The ECO's record of cells and figures before and after, as for the industrial
# revision.
$(FAST_ECO_BUILD)/eco_record.rst: $(FAST_ECO_BEFORE) $(FAST_ECO_AFTER) $(FAST_ECO_BUILD)/changes.txt eco/record.tcl \
	eco/timing.tcl
	tclsh eco/record.tcl $(FAST_ECO_BUILD)/before $(FAST_ECO_BUILD)/after $(FAST_ECO_BUILD)/changes.txt $@.new
	mv $@.new $@

# OWN CHECKS
# The commercial layout's checks, run on the speed grade's: hold cells,
# utilization, pin sides, keep-out and TopMetal2 with their failing cases, scan
# shift through every chain, the capture test, the SRAM lead, and the abstract
# against the commercial one. The grade shares the four-state reset check with
# the commercial revision, since both come from the same RTL.
FAST_LAYOUT_CHECKS = $(INDUSTRIAL_LAYOUT_CHECKS) $(addsuffix -fails,$(INDUSTRIAL_LAYOUT_CHECKS))
FAST_CHECKS = fast-layout-checks fast-scan-shift fast-capture-test fast-sram-lead fast-lef fast-lef-fails

.PHONY: fast-checks $(FAST_CHECKS)
fast-checks: $(FAST_CHECKS) xcheck

fast-layout-checks: $(FAST_LAYOUT).def $(FAST_LAYOUT).gds
	$(MAKE) --no-print-directory -k $(FAST_LAYOUT_CHECKS) FINAL_DEF=$(FAST_LAYOUT).def \
	FINAL_GDS=$(FAST_LAYOUT).gds SIGNOFF_OUT=$(SIGNOFF_FAST_OUT) LAYOUT_CHECKS=build/layout_checks/fast

fast-scan-shift: $(FAST_LAYOUT).def
	$(MAKE) --no-print-directory scan-shift SCAN_DEF=$(FAST_LAYOUT).def SCAN_CHECKS=$(CHECKS)/scan_fast \
	SCAN_STITCH=$(FAST_BUILD)/stitch

fast-capture-test: $(FAST_LAYOUT).def
	$(MAKE) --no-print-directory capture-test CAPTURE_DEF=$(FAST_LAYOUT).def CAPTURE_CHECKS=$(CHECKS)/capture_fast

fast-sram-lead: $(FAST_LAYOUT).def
	@mkdir -p $(FAST_BUILD)/checks
	CHECK_DEF=$(FAST_LAYOUT).def CHECK_SPEF_DIR=$(SIGNOFF_FAST_OUT)/parasitics \
	$(OPENROAD) scripts/report_sram_lead.tcl > $(FAST_BUILD)/checks/sram_lead.log 2>&1; status=$$?; \
	grep -E '^(FAIL|lead)' $(FAST_BUILD)/checks/sram_lead.log; exit $$status

# ABSTRACT AGAINST THE COMMERCIAL ONE
# Outline and every pin's name, layer and shape must be those of the commercial
# abstract, which lef-check holds to release 1.2's. The failing case moves
# lvl_last one track along its edge.
fast-lef: $(HANDOFF)/fast/$(DESIGN_TOP).lef $(HANDOFF)/commercial/$(DESIGN_TOP).lef scripts/compare_lef.py
	@mkdir -p $(FAST_BUILD)/checks
	$(PYTHON_EXE) scripts/compare_lef.py $(HANDOFF)/commercial/$(DESIGN_TOP).lef $(HANDOFF)/fast/$(DESIGN_TOP).lef \
	> $(FAST_BUILD)/checks/lef.log 2>&1; status=$$?; cat $(FAST_BUILD)/checks/lef.log; exit $$status

fast-lef-fails: $(HANDOFF)/fast/$(DESIGN_TOP).lef $(HANDOFF)/commercial/$(DESIGN_TOP).lef scripts/compare_lef.py \
	tests/cases/moved_lef_pin.py
	@mkdir -p $(FAST_BUILD)/checks/cases
	$(PYTHON_EXE) tests/cases/moved_lef_pin.py $(HANDOFF)/fast/$(DESIGN_TOP).lef $(FAST_BUILD)/checks/cases/moved_pin.lef lvl_last
	! $(PYTHON_EXE) scripts/compare_lef.py $(HANDOFF)/commercial/$(DESIGN_TOP).lef $(FAST_BUILD)/checks/cases/moved_pin.lef \
	> $(FAST_BUILD)/checks/cases/lef_moved_pin.log 2>&1
	grep '^pin lvl_last: shapes differ' $(FAST_BUILD)/checks/cases/lef_moved_pin.log
	grep '^FAIL lef: 1 differences' $(FAST_BUILD)/checks/cases/lef_moved_pin.log

# HAND-OFF VIEWS
# The grade's views are written and checked by the rules of flow/handoff.mk and
# flow/check_views.mk, as a third revision beside the commercial and industrial
# ones.
LAYOUT_fast = $(FAST_LAYOUT)
SPEF_fast = $(FAST_BUILD)/eco/spef
SDC_func_fast = $(FAST_SDC_FUNC)
SDC_shift_fast = $(FAST_SDC_SHIFT)
VIEW_CHECK_DEF_fast = $(FAST_LAYOUT).def

$(HANDOFF)/fast/inputs.sha: $(FAST_LAYOUT).odb $(FAST_LAYOUT).gds $(FAST_SPEF) FORCE
	$(call stamp,$(addprefix $(FAST_LAYOUT),.odb .def .gds) $(FAST_SPEF) $(FAST_SDC_FUNC) $(FAST_SDC_SHIFT) \
	$(VIEW_SCRIPTS) $(ALL_LIBS) $(PNR_TOOL_FILES))

handoff: $(addprefix $(HANDOFF)/fast/,$(VIEWS))
handoff-check: $(HANDOFF)/fast/check/views.log
handoff-check-fails: $(HANDOFF)/fast/check/cases/lef_pin_west.log $(HANDOFF)/fast/check/cases/lef_chip_layer.log \
	$(HANDOFF)/fast/check/cases/lef_keepout.log $(HANDOFF)/fast/check/cases/liberty_setup_longer.log

# PICTURE
# The speed grade's routed layout, drawn as doc/layout.png is.
.PHONY: fast-picture
fast-picture: doc/layout_fast.png

doc/layout_fast.png: $(FAST_LAYOUT).odb scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py $(FAST_LAYOUT).def $(FAST_ECO_BUILD)/layout.png 900 \
	> $(FAST_ECO_BUILD)/picture.log 2>&1 || { tail -5 $(FAST_ECO_BUILD)/picture.log; exit 1; }
	cp $(FAST_ECO_BUILD)/layout.png $@
	@tail -1 $(FAST_ECO_BUILD)/picture.log
