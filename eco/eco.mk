SDC_ECO_FUNC = constraints/$(DESIGN_TOP)_eco_func.sdc
SDC_ECO_SHIFT = constraints/$(DESIGN_TOP)_eco_shift.sdc
TYP_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TYP_MACRO_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
CORNERS = slow typ fast
SCENES = func_slow func_typ func_fast shift_slow shift_typ shift_fast
ALL_LIBS = $(SLOW_LIB) $(SLOW_MACRO_LIBS) $(TYP_LIB) $(TYP_MACRO_LIBS) $(FAST_LIB) $(FAST_MACRO_LIBS)
ECO_SDC = $(SDC_FUNC) $(SDC_SHIFT) $(SDC_ECO_FUNC) $(SDC_ECO_SHIFT)
FIGURES_THREADS = 2

export SDC_ECO_FUNC SDC_ECO_SHIFT TYP_LIB TYP_MACRO_LIBS

.PHONY: eco eco-record eco-changes eco-fails eco-record-fails eco-changes-fails

eco: $(ECO_BUILD)/eco.odb $(ECO_BUILD)/eco.gds
eco-record: doc/eco_record.rst
eco-changes: $(ECO_BUILD)/checks/changes.log

# PARASITICS
# Each revision's layout is extracted once, for the ECO, its record and the
# hand-off views.
COMMERCIAL_SPEF = $(foreach corner,$(CORNERS),$(BUILD)/final/spef/$(corner).spef)
INDUSTRIAL_SPEF = $(foreach corner,$(CORNERS),$(ECO_BUILD)/spef/$(corner).spef)
extract = EXTRACT_DEF=$(1) EXTRACT_OUT_DIR=$(2) $(OPENROAD) -threads $(FLOW_THREADS) scripts/extract_parasitics.tcl \
	> $(2)/extract.log 2>&1 || { tail -20 $(2)/extract.log; exit 1; }

$(BUILD)/final/spef/inputs.sha: $(BUILD)/final/final.odb FORCE
	$(call stamp,$(BUILD)/final/final.def scripts/extract_parasitics.tcl)

$(COMMERCIAL_SPEF) &: $(BUILD)/final/spef/inputs.sha
	$(call extract,$(BUILD)/final/final.def,$(BUILD)/final/spef)

$(ECO_BUILD)/spef/inputs.sha: $(ECO_BUILD)/eco.odb FORCE
	$(call stamp,$(ECO_BUILD)/eco.def scripts/extract_parasitics.tcl)

$(INDUSTRIAL_SPEF) &: $(ECO_BUILD)/spef/inputs.sha
	$(call extract,$(ECO_BUILD)/eco.def,$(ECO_BUILD)/spef)

# FIGURES BEFORE THE ECO
# The industrial ECO starts from the routed commercial layout and its extraction.
ECO_BASE = $(BUILD)/final/final
ECO_BASE_SPEF_DIR = $(BUILD)/final/spef
ECO_BASE_SPEF = $(COMMERCIAL_SPEF)

# The commercial layout under the industrial constraints, one mode and corner a
# session (func_slow is the functional mode at the slow corner).
ECO_BEFORE = $(foreach scene,$(SCENES),$(ECO_BUILD)/before/$(scene).txt)
FIGURES_SCRIPTS = eco/figures.tcl eco/timing.tcl

$(ECO_BUILD)/before/inputs.sha: $(ECO_BASE).odb $(ECO_BASE_SPEF) FORCE
	$(call stamp,$(ECO_BASE).odb $(ECO_BASE_SPEF) $(ECO_SDC) $(FIGURES_SCRIPTS) $(ALL_LIBS) $(PNR_TOOL_FILES))

$(ECO_BUILD)/before/%.txt: $(ECO_BUILD)/before/inputs.sha
	FIGURES_MODE=$(word 1,$(subst _, ,$*)) FIGURES_CORNER=$(word 2,$(subst _, ,$*)) FIGURES_DB=$(ECO_BASE).odb \
	FIGURES_SPEF_DIR=$(ECO_BASE_SPEF_DIR) FIGURES_OUT=$@ FLOW_THREADS=$(FIGURES_THREADS) \
	$(PNR) eco/figures.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

# ECO
# $(call eco_stage,FOLDER,FUNCTIONAL SDC[,BASE LAYOUT,ITS SPEF FOLDER,ITS FIGURES])
# The stage repairs the commercial database and writes the figures of its routed
# result into after/, from the same figure sessions.
ECO_AFTER = $(foreach scene,$(SCENES),$(ECO_BUILD)/after/$(scene).txt)
ECO_SCRIPTS = eco/eco.tcl eco/load.tcl $(FIGURES_SCRIPTS) scripts/extract_parasitics.tcl flow/settings.tcl
eco_stage = STAGE_DIR=$(1) STAGE_INPUT=$(or $(3),$(ECO_BASE)).odb ECO_SPEF_DIR=$(or $(4),$(ECO_BASE_SPEF_DIR)) \
	ECO_BEFORE_DIR=$(or $(5),$(ECO_BUILD)/before) SDC_ECO_FUNC=$(2) ECO_ROUTE_THREADS=$(ROUTE_THREADS) \
	ECO_EXTRACT="$(OPENROAD) -threads $(FLOW_THREADS) scripts/extract_parasitics.tcl" \
	ECO_FIGURES="FLOW_THREADS=$(FIGURES_THREADS) $(PNR) eco/figures.tcl" $(PNR) eco/eco.tcl

$(ECO_BUILD)/inputs.sha: $(ECO_BASE).odb $(ECO_BASE_SPEF) $(ECO_BEFORE) FORCE
	$(call stamp,$(ECO_BASE).odb $(ECO_BASE_SPEF) $(ECO_BEFORE) $(ECO_SDC) $(ECO_SCRIPTS) $(ALL_LIBS) \
	$(PNR_TOOL_FILES),$(ROUTE_THREADS) $(FLOW_THREADS))

$(ECO_BUILD)/eco.odb $(ECO_BUILD)/eco.def $(ECO_BUILD)/changes.txt $(ECO_AFTER) &: $(ECO_BUILD)/inputs.sha
	$(call eco_stage,$(ECO_BUILD),$(SDC_ECO_FUNC)) > $(ECO_BUILD)/eco.log 2>&1 || { tail -20 $(ECO_BUILD)/eco.log; exit 1; }
	@grep -E '^eco: [0-9]+ cells added' $(ECO_BUILD)/eco.log

$(ECO_BUILD)/gds.sha: $(ECO_BUILD)/eco.odb FORCE
	$(call stamp,$(ECO_BUILD)/eco.def flow/merge_gds.py)

$(ECO_BUILD)/eco.gds: $(ECO_BUILD)/gds.sha
	CELL_GDS="$(CELL_GDS)" MACRO_GDS="$(MACRO_GDS)" $(PYTHON_EXE) flow/merge_gds.py $(ECO_BUILD)/eco.def $@ \
	> $(ECO_BUILD)/merge_gds.log 2>&1 || { tail -20 $(ECO_BUILD)/merge_gds.log; exit 1; }

# RECORD
# The committed copy in doc/ is the hand-off document.
$(ECO_BUILD)/eco_record.rst: $(ECO_BEFORE) $(ECO_AFTER) $(ECO_BUILD)/changes.txt eco/record.tcl eco/timing.tcl
	tclsh eco/record.tcl $(ECO_BUILD)/before $(ECO_BUILD)/after $(ECO_BUILD)/changes.txt $@.new
	mv $@.new $@

doc/eco_record.rst: $(ECO_BUILD)/eco_record.rst
	cp $< $@

# CHANGES AGAINST THE COMMERCIAL LAYOUT
# Read from the two DEFs: no cell removed, at most 2% of the instances added or
# resized, and no existing cell moved unless it was resized.
$(ECO_BUILD)/checks/changes.log: $(ECO_BUILD)/eco.odb $(ECO_BASE).odb scripts/check_eco_changes.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/check_eco_changes.py $(ECO_BASE).def $(ECO_BUILD)/eco.def > $@.new 2>&1; \
	status=$$?; cat $@.new; mv $@.new $@.out; [ $$status -eq 0 ] && mv $@.out $@

# FAILING CASES
# The ECO must stop on constraints with 1 ns of hold uncertainty, whose hold
# repair costs setup. The record must fail on figures with setup lost on a group
# or with pins over the slew limit, and the change check on a moved cell.
ECO_CASES = $(ECO_BUILD)/cases

eco-fails: $(ECO_BASE).odb $(ECO_BASE_SPEF) $(ECO_BEFORE) tests/cases/hold_uncertainty.sdc $(ECO_SCRIPTS)
	rm -rf $(ECO_CASES)/hold_uncertainty
	mkdir -p $(ECO_CASES)/hold_uncertainty
	! $(call eco_stage,$(ECO_CASES)/hold_uncertainty,tests/cases/hold_uncertainty.sdc) \
	> $(ECO_CASES)/hold_uncertainty/eco.log 2>&1
	grep -E '^eco: hold loses setup|^Error: .*hold repair refused' $(ECO_CASES)/hold_uncertainty/eco.log

record_case = rm -rf $(ECO_CASES)/$(1) && mkdir -p $(ECO_CASES)/$(1) && cp $(ECO_AFTER) $(ECO_CASES)/$(1)/ && \
	sed -i -f tests/cases/$(1).sed $(ECO_CASES)/$(1)/$(2).txt && \
	! tclsh eco/record.tcl $(ECO_BUILD)/before $(ECO_CASES)/$(1) $(ECO_BUILD)/changes.txt $(ECO_CASES)/$(1).rst \
	> $(ECO_CASES)/$(1).log

eco-record-fails: $(ECO_BEFORE) $(ECO_AFTER) $(ECO_BUILD)/changes.txt eco/record.tcl tests/cases/eco_sram_setup_lost.sed \
	tests/cases/eco_slew_over.sed
	$(call record_case,eco_sram_setup_lost,func_slow)
	grep '^FAIL eco-record: func setup_wns_sram_out fell' $(ECO_CASES)/eco_sram_setup_lost.log
	$(call record_case,eco_slew_over,shift_typ)
	grep '^FAIL eco-record: 18 pins over a slew limit in shift_typ' $(ECO_CASES)/eco_slew_over.log

eco-changes-fails: $(ECO_BUILD)/eco.odb $(ECO_BASE).odb scripts/check_eco_changes.py tests/cases/eco_moved_cell.sed
	@mkdir -p $(ECO_CASES)
	sed -f tests/cases/eco_moved_cell.sed $(ECO_BUILD)/eco.def > $(ECO_CASES)/moved_cell.def
	! $(PYTHON_EXE) scripts/check_eco_changes.py $(ECO_BASE).def $(ECO_CASES)/moved_cell.def \
	> $(ECO_CASES)/moved_cell.log 2>&1
	grep '^FAIL moved' $(ECO_CASES)/moved_cell.log
