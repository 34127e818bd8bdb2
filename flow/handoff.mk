HANDOFF = build/handoff
REVISIONS = commercial industrial
VIEW_HOOK = tools/views/liberty.tcl
VIEW_SCRIPTS = scripts/write_layout_views.tcl scripts/write_mode_sdc.tcl scripts/write_liberty.tcl $(VIEW_HOOK) \
	flow/settings.tcl

.PHONY: handoff

# HAND-OFF VIEWS
# Each revision gets its GDS, the Verilog netlist and LEF abstract of its layout,
# SPEF for each corner, constraints for each mode and Liberty for each corner,
# in build/handoff/commercial and build/handoff/industrial. flow/fast.mk adds
# the speed grade's in build/handoff/fast.
VIEWS = $(DESIGN_TOP).gds $(DESIGN_TOP).v $(DESIGN_TOP).lef $(DESIGN_TOP)_func.sdc $(DESIGN_TOP)_shift.sdc \
	$(foreach corner,$(CORNERS),spef/$(corner).spef $(DESIGN_TOP)_$(corner).lib)
handoff: $(foreach revision,$(REVISIONS),$(addprefix $(HANDOFF)/$(revision)/,$(VIEWS)))

# Each revision's layout, extraction and constraints. In the rules below the
# stem (%) is the revision.
LAYOUT_commercial = $(BUILD)/final/final
LAYOUT_industrial = $(ECO_BUILD)/eco
SPEF_commercial = $(BUILD)/final/spef
SPEF_industrial = $(ECO_BUILD)/spef
SDC_func_commercial = $(SDC_FUNC)
SDC_shift_commercial = $(SDC_SHIFT)
SDC_func_industrial = $(SDC_ECO_FUNC)
SDC_shift_industrial = $(SDC_ECO_SHIFT)

# A revision's views are written again when its layout, its extraction, its
# constraints or a view script changes in content.
$(HANDOFF)/commercial/inputs.sha: $(BUILD)/final/final.odb $(BUILD)/final/final.gds $(COMMERCIAL_SPEF) FORCE
	$(call stamp,$(addprefix $(BUILD)/final/final,.odb .def .gds) $(COMMERCIAL_SPEF) $(SDC_FUNC) $(SDC_SHIFT) \
	$(VIEW_SCRIPTS) $(ALL_LIBS) $(PNR_TOOL_FILES))

$(HANDOFF)/industrial/inputs.sha: $(ECO_BUILD)/eco.odb $(ECO_BUILD)/eco.gds $(INDUSTRIAL_SPEF) FORCE
	$(call stamp,$(addprefix $(ECO_BUILD)/eco,.odb .def .gds) $(INDUSTRIAL_SPEF) $(ECO_SDC) \
	$(VIEW_SCRIPTS) $(ALL_LIBS) $(PNR_TOOL_FILES))

# GDS AND PARASITICS
$(HANDOFF)/%/$(DESIGN_TOP).gds: $(HANDOFF)/%/inputs.sha
	cp $(LAYOUT_$*).gds $@

$(HANDOFF)/%/spef/slow.spef $(HANDOFF)/%/spef/typ.spef $(HANDOFF)/%/spef/fast.spef: $(HANDOFF)/%/inputs.sha
	@mkdir -p $(@D)
	cp $(SPEF_$*)/slow.spef $(SPEF_$*)/typ.spef $(SPEF_$*)/fast.spef $(@D)/

# NETLIST AND ABSTRACT
$(HANDOFF)/%/$(DESIGN_TOP).v $(HANDOFF)/%/$(DESIGN_TOP).lef: $(HANDOFF)/%/inputs.sha
	@mkdir -p $(@D)/logs
	VIEW_DB=$(LAYOUT_$*).odb VIEW_NETLIST=$(@D)/$(DESIGN_TOP).v VIEW_LEF=$(@D)/$(DESIGN_TOP).lef \
	$(PNR) scripts/write_layout_views.tcl > $(@D)/logs/layout_views.log 2>&1 \
	|| { tail -20 $(@D)/logs/layout_views.log; exit 1; }

# CONSTRAINTS
# Written from a timing session at the slow corner, so that the port budgets'
# reference registers and every other derived value stand as plain constraints.
write_mode_sdc = VIEW_DB=$(LAYOUT_$*).odb VIEW_SPEF=$(SPEF_$*)/slow.spef VIEW_SDC=$(1) VIEW_OUT=$@ \
	$(PNR) scripts/write_mode_sdc.tcl > $(@D)/logs/$(notdir $@).log 2>&1 || { tail -20 $(@D)/logs/$(notdir $@).log; exit 1; }

$(HANDOFF)/%/$(DESIGN_TOP)_func.sdc: $(HANDOFF)/%/inputs.sha
	@mkdir -p $(@D)/logs
	$(call write_mode_sdc,$(SDC_func_$*))

$(HANDOFF)/%/$(DESIGN_TOP)_shift.sdc: $(HANDOFF)/%/inputs.sha
	@mkdir -p $(@D)/logs
	$(call write_mode_sdc,$(SDC_shift_$*))

# TIMING MODELS
# One corner a session, from the functional constraints without set_driving_cell.
write_liberty = VIEW_CORNER=$(1) VIEW_DB=$(LAYOUT_$*).odb VIEW_SPEF=$(SPEF_$*)/$(1).spef \
	VIEW_SDC=$(@D)/$(DESIGN_TOP)_func.sdc VIEW_HOOK=$(VIEW_HOOK) VIEW_MODEL_SDC=$(@D)/logs/$(1)_model.sdc VIEW_LIBRARY=$(DESIGN_TOP)_$(1) \
	VIEW_OUT=$@ $(PNR) scripts/write_liberty.tcl > $(@D)/logs/$(1)_lib.log 2>&1 || { tail -20 $(@D)/logs/$(1)_lib.log; exit 1; }

$(HANDOFF)/%/$(DESIGN_TOP)_slow.lib: $(HANDOFF)/%/$(DESIGN_TOP)_func.sdc
	$(call write_liberty,slow)

$(HANDOFF)/%/$(DESIGN_TOP)_typ.lib: $(HANDOFF)/%/$(DESIGN_TOP)_func.sdc
	$(call write_liberty,typ)

$(HANDOFF)/%/$(DESIGN_TOP)_fast.lib: $(HANDOFF)/%/$(DESIGN_TOP)_func.sdc
	$(call write_liberty,fast)

# ABSTRACT AGAINST RELEASE 1.2
# The block drops into release 1.2's place, so the commercial abstract must
# have release 1.2's outline and every pin with its name, layer and shape. The
# reference is a table of release 1.2's commercial LEF (scripts/lef_table.py),
# since that layout is not rebuilt from this commit.
LEF_REFERENCE = flow/release_12_lef.tsv
.PHONY: lef-check lef-check-fails
lef-check: $(HANDOFF)/commercial/$(DESIGN_TOP).lef $(LEF_REFERENCE) scripts/compare_lef.py
	@mkdir -p $(CHECKS)
	$(PYTHON_EXE) scripts/compare_lef.py $(LEF_REFERENCE) $< > $(CHECKS)/lef.log 2>&1; status=$$?; \
	cat $(CHECKS)/lef.log; exit $$status

lef-check-fails: $(HANDOFF)/commercial/$(DESIGN_TOP).lef $(LEF_REFERENCE) scripts/compare_lef.py tests/cases/moved_lef_pin.py
	@mkdir -p $(CHECKS)/cases
	$(PYTHON_EXE) tests/cases/moved_lef_pin.py $< $(CHECKS)/cases/moved_pin.lef lvl_last
	! $(PYTHON_EXE) scripts/compare_lef.py $(LEF_REFERENCE) $(CHECKS)/cases/moved_pin.lef > $(CHECKS)/cases/lef_moved_pin.log 2>&1
	grep '^pin lvl_last: shapes differ' $(CHECKS)/cases/lef_moved_pin.log
	grep '^FAIL lef: 1 differences' $(CHECKS)/cases/lef_moved_pin.log
