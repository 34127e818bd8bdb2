ECO_BUILD = build/eco
HANDOFF = build/handoff
SDC_ECO_FUNC = constraints/$(DESIGN_TOP)_eco_func.sdc
SDC_ECO_SHIFT = constraints/$(DESIGN_TOP)_eco_shift.sdc
TYP_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TYP_MACRO_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
VIEW_CORNERS = slow typ fast
CORNER_LIBS_slow = $(SLOW_LIB) $(SLOW_MACRO_LIBS)
CORNER_LIBS_typ = $(TYP_LIB) $(TYP_MACRO_LIBS)
CORNER_LIBS_fast = $(FAST_LIB) $(FAST_MACRO_LIBS)
MODES = func shift

export SDC_ECO_FUNC SDC_ECO_SHIFT TYP_LIB TYP_MACRO_LIBS

.PHONY: eco eco-record eco-fails eco-record-fails handoff handoff-commercial handoff-industrial

eco: $(ECO_BUILD)/eco.odb $(ECO_BUILD)/eco.gds
eco-record: $(ECO_BUILD)/eco_record.rst
handoff: handoff-commercial handoff-industrial

# $(call stamped,TARGETS,PREREQUISITES,HASHED FILES,COMMAND,LOG) runs COMMAND
# when the content of the hashed files changes. Several targets are made together.
stamp_of = $(dir $(firstword $(1)))stamps/$(notdir $(firstword $(1))).sha

define stamped
$(call stamp_of,$(1)): $(2) FORCE
	$$(call stamp,$(3),)

$(1) &: $(call stamp_of,$(1))
	@mkdir -p $$(dir $(5))
	$(4) > $(5) 2>&1 || { tail -20 $(5); exit 1; }
endef

# HAND-OFF VIEWS
# $(call revision_views,REVISION,LAYOUT WITHOUT SUFFIX,FUNC SDC FILES,SHIFT SDC FILES)
# writes a revision's views into build/handoff/REVISION: GDS, Verilog of the final
# layout, LEF abstract, SPEF for each corner, constraints for each mode, and
# Liberty for each corner from the functional constraints.
define revision_views
handoff-$(1): $(HANDOFF)/$(1)/$(DESIGN_TOP).gds $(HANDOFF)/$(1)/$(DESIGN_TOP).v \
	$(foreach mode,$(MODES),$(HANDOFF)/$(1)/$(DESIGN_TOP)_$(mode).sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(1)/$(DESIGN_TOP)_$(corner).lib)

$(eval $(call stamped,$(HANDOFF)/$(1)/$(DESIGN_TOP).gds,$(2).gds,$(2).gds,cp $(2).gds $(HANDOFF)/$(1)/$(DESIGN_TOP).gds,$(HANDOFF)/$(1)/logs/gds.log))

$(eval $(call stamped,$(HANDOFF)/$(1)/$(DESIGN_TOP).v $(HANDOFF)/$(1)/$(DESIGN_TOP).lef,$(2).odb,\
	$(2).odb scripts/write_layout_views.tcl flow/settings.tcl $(PNR_TOOL_FILES),\
	VIEW_DB=$(2).odb VIEW_NETLIST=$(HANDOFF)/$(1)/$(DESIGN_TOP).v VIEW_LEF=$(HANDOFF)/$(1)/$(DESIGN_TOP).lef \
	$(PNR) scripts/write_layout_views.tcl,$(HANDOFF)/$(1)/logs/layout_views.log))

$(eval $(call stamped,$(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(1)/spef/$(corner).spef),$(2).odb,\
	$(2).def scripts/extract_parasitics.tcl,\
	EXTRACT_DEF=$(2).def EXTRACT_OUT_DIR=$(HANDOFF)/$(1)/spef $(OPENROAD) -threads $(FLOW_THREADS) \
	scripts/extract_parasitics.tcl,$(HANDOFF)/$(1)/logs/extract.log))

$(eval $(call stamped,$(HANDOFF)/$(1)/$(DESIGN_TOP)_func.sdc,$(2).odb $(3),\
	$(2).odb $(3) scripts/write_mode_sdc.tcl $(SLOW_LIB) $(SLOW_MACRO_LIBS),\
	VIEW_DB=$(2).odb VIEW_SDC=$(lastword $(3)) VIEW_OUT=$(HANDOFF)/$(1)/$(DESIGN_TOP)_func.sdc \
	$(PNR) scripts/write_mode_sdc.tcl,$(HANDOFF)/$(1)/logs/func_sdc.log))

$(eval $(call stamped,$(HANDOFF)/$(1)/$(DESIGN_TOP)_shift.sdc,$(2).odb $(4),\
	$(2).odb $(4) scripts/write_mode_sdc.tcl $(SLOW_LIB) $(SLOW_MACRO_LIBS),\
	VIEW_DB=$(2).odb VIEW_SDC=$(lastword $(4)) VIEW_OUT=$(HANDOFF)/$(1)/$(DESIGN_TOP)_shift.sdc \
	$(PNR) scripts/write_mode_sdc.tcl,$(HANDOFF)/$(1)/logs/shift_sdc.log))

$(foreach corner,$(VIEW_CORNERS),$(eval $(call stamped,$(HANDOFF)/$(1)/$(DESIGN_TOP)_$(corner).lib,\
	$(2).odb $(HANDOFF)/$(1)/spef/$(corner).spef $(HANDOFF)/$(1)/$(DESIGN_TOP)_func.sdc,\
	$(2).odb $(HANDOFF)/$(1)/spef/$(corner).spef $(HANDOFF)/$(1)/$(DESIGN_TOP)_func.sdc scripts/write_liberty.tcl \
	$(CORNER_LIBS_$(corner)),\
	VIEW_DB=$(2).odb VIEW_CORNER=$(corner) VIEW_SPEF=$(HANDOFF)/$(1)/spef/$(corner).spef \
	VIEW_SDC=$(HANDOFF)/$(1)/$(DESIGN_TOP)_func.sdc VIEW_MODEL_SDC=$(HANDOFF)/$(1)/logs/$(corner)_model.sdc \
	VIEW_LIBRARY=$(DESIGN_TOP)_$(corner) \
	VIEW_OUT=$(HANDOFF)/$(1)/$(DESIGN_TOP)_$(corner).lib $(PNR) scripts/write_liberty.tcl,\
	$(HANDOFF)/$(1)/logs/$(corner)_lib.log)))
endef

$(eval $(call revision_views,commercial,$(BUILD)/final/final,$(SDC_FUNC),$(SDC_SHIFT)))
$(eval $(call revision_views,industrial,$(ECO_BUILD)/eco,$(SDC_FUNC) $(SDC_ECO_FUNC),$(SDC_SHIFT) $(SDC_ECO_SHIFT)))

# ECO
# The industrial revision is the commercial routed database with hold and slew
# repaired under the industrial constraints, timed on the commercial layout's
# extraction.
ECO_INPUT = $(BUILD)/final/final.odb
ECO_SPEF = $(foreach corner,slow fast,$(HANDOFF)/commercial/spef/$(corner).spef)
ECO_SDC = $(SDC_FUNC) $(SDC_SHIFT) $(SDC_ECO_FUNC) $(SDC_ECO_SHIFT)
ECO_SCRIPTS = eco/eco.tcl eco/load.tcl eco/figures.tcl scripts/extract_parasitics.tcl flow/settings.tcl
ECO_LIBS = $(SLOW_LIB) $(SLOW_MACRO_LIBS) $(FAST_LIB) $(FAST_MACRO_LIBS)

# $(call eco_run,FOLDER,FUNC SDC) runs the ECO stage into FOLDER. The stage
# extracts and times its routed layout with the record's own commands.
eco_run = STAGE_DIR=$(1) STAGE_INPUT=$(ECO_INPUT) ECO_SPEF_DIR=$(HANDOFF)/commercial/spef SDC_ECO_FUNC=$(2) \
	ECO_ROUTE_THREADS=$(ROUTE_THREADS) \
	ECO_EXTRACT="$(OPENROAD) -threads $(FLOW_THREADS) scripts/extract_parasitics.tcl" \
	ECO_FIGURES="$(PNR) eco/figures.tcl" $(PNR) eco/eco.tcl

$(eval $(call stamped,$(addprefix $(ECO_BUILD)/,eco.odb eco.def before.txt changes.txt),$(ECO_INPUT) $(ECO_SPEF),\
	$(ECO_INPUT) $(ECO_SPEF) $(ECO_SDC) $(ECO_SCRIPTS) $(PNR_TOOL_FILES) $(ECO_LIBS),\
	$(call eco_run,$(ECO_BUILD),$(SDC_ECO_FUNC)),$(ECO_BUILD)/eco.log))

$(eval $(call stamped,$(ECO_BUILD)/eco.gds,$(ECO_BUILD)/eco.odb,$(ECO_BUILD)/eco.def flow/merge_gds.py,\
	CELL_GDS="$(CELL_GDS)" MACRO_GDS="$(MACRO_GDS)" $(PYTHON_EXE) flow/merge_gds.py $(ECO_BUILD)/eco.def $(ECO_BUILD)/eco.gds,\
	$(ECO_BUILD)/merge_gds.log))

# ECO RECORD
# The figures after the ECO come from the new layout's own extraction, and the
# record fails on a missed hold end or slew limit, or on setup lost.
ECO_AFTER_SPEF = $(foreach corner,slow fast,$(HANDOFF)/industrial/spef/$(corner).spef)

$(eval $(call stamped,$(ECO_BUILD)/after.txt,$(ECO_BUILD)/eco.odb $(ECO_AFTER_SPEF),\
	$(ECO_BUILD)/eco.odb $(ECO_AFTER_SPEF) $(ECO_SDC) eco/figures.tcl eco/load.tcl $(ECO_LIBS),\
	STAGE_INPUT=$(ECO_BUILD)/eco.odb ECO_SPEF_DIR=$(HANDOFF)/industrial/spef FIGURES_LABEL=after \
	FIGURES_OUT=$(ECO_BUILD)/after.txt $(PNR) eco/figures.tcl,$(ECO_BUILD)/figures.log))

$(ECO_BUILD)/eco_record.rst: $(ECO_BUILD)/before.txt $(ECO_BUILD)/after.txt $(ECO_BUILD)/changes.txt eco/record.tcl
	tclsh eco/record.tcl $(ECO_BUILD)/before.txt $(ECO_BUILD)/after.txt $(ECO_BUILD)/changes.txt $@.new
	@mv $@.new $@
	@cat $@

# The ECO must stop on constraints with 1 ns of hold uncertainty, whose hold
# repair costs setup, and the record must fail on figures with setup lost or with
# pins over the slew limit.
ECO_CASE_SDC = tests/cases/hold_uncertainty.sdc
ECO_CASES = $(ECO_BUILD)/cases

eco-fails: $(ECO_INPUT) $(ECO_SPEF) $(ECO_CASE_SDC) $(ECO_SCRIPTS)
	rm -rf $(ECO_CASES)/hold_uncertainty
	mkdir -p $(ECO_CASES)/hold_uncertainty
	! $(call eco_run,$(ECO_CASES)/hold_uncertainty,$(ECO_CASE_SDC)) > $(ECO_CASES)/hold_uncertainty/eco.log 2>&1
	grep -E '^eco: hold loses setup|^Error: .*hold repair refused' $(ECO_CASES)/hold_uncertainty/eco.log

eco-record-fails: $(ECO_BUILD)/before.txt $(ECO_BUILD)/changes.txt eco/record.tcl tests/cases/eco_setup_lost.txt \
	tests/cases/eco_slew_over.txt
	@mkdir -p $(ECO_CASES)
	! tclsh eco/record.tcl $(ECO_BUILD)/before.txt tests/cases/eco_setup_lost.txt $(ECO_BUILD)/changes.txt \
	$(ECO_CASES)/setup_lost.rst > $(ECO_CASES)/setup_lost.log
	grep '^FAIL eco-record: setup_wns_func fell' $(ECO_CASES)/setup_lost.log
	! tclsh eco/record.tcl $(ECO_BUILD)/before.txt tests/cases/eco_slew_over.txt $(ECO_BUILD)/changes.txt \
	$(ECO_CASES)/slew_over.rst > $(ECO_CASES)/slew_over.log
	grep '^FAIL eco-record: 18 pins over a slew limit' $(ECO_CASES)/slew_over.log
