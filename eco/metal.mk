METAL_SPEF = $(foreach corner,$(CORNERS),$(METAL_BUILD)/spef/$(corner).spef)

.PHONY: metal metal-rtl metal-synth

metal: $(METAL_BUILD)/metal.odb $(METAL_BUILD)/metal.gds
metal-rtl: $(METAL_RTL_FILES)
metal-synth: $(METAL_BUILD)/synth/synth.v

# RTL OF RELEASE 1.2
# A copy of the frozen RTL with the patch applied; rtl/ stays release 1.1.
$(METAL_RTL_FILES) &: $(RTL_FILES) eco/test_enable.patch
	rm -rf $(METAL_BUILD)/rtl
	mkdir -p $(METAL_BUILD)
	cp --parents $(RTL_FILES) $(METAL_BUILD)
	patch -p1 -d $(METAL_BUILD) < eco/test_enable.patch

# SYNTHESIS OF THE PATCHED RTL
# The equivalence checks of the metal-only revision compare against it.
$(METAL_BUILD)/synth/inputs.sha: $(METAL_RTL_FILES) FORCE
	$(call stamp,$(METAL_RTL_FILES) $(SDC_FUNC) $(SYNTH_TOOL_FILES) $(SLOW_LIB) $(SLOW_MACRO_LIBS) $(TECH_LEF),$(METAL_RTL_FILES) $(SYNTH_THREADS) $(SYNTH_DONT_USE))

$(METAL_BUILD)/synth/synth.v: $(METAL_BUILD)/synth/inputs.sha
	SYNTH_OUT_DIR=$(@D) RTL_FILES="$(METAL_RTL_FILES)" SYNTH_SDC=$(SDC_FUNC) \
	SYNTH_THREADS=$(SYNTH_THREADS) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	$(SYNTH) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }
	@grep -E '^(cells|registers|area|worst slack)' $(@D)/synth.log

# METAL-ONLY ECO
# The routed commercial layout of release 1.1 with the clock gates' test enable
# moved onto scan_en, and only the two changed nets routed again.
$(METAL_BUILD)/inputs.sha: $(BUILD)/final/final.odb FORCE
	$(call stamp,$(BUILD)/final/final.odb eco/metal.tcl flow/settings.tcl $(PNR_TOOL_FILES),$(ROUTE_THREADS))

$(METAL_BUILD)/metal.odb $(METAL_BUILD)/metal.def &: $(METAL_BUILD)/inputs.sha
	STAGE_DIR=$(METAL_BUILD) STAGE_INPUT=$(BUILD)/final/final.odb ECO_ROUTE_THREADS=$(ROUTE_THREADS) \
	$(PNR) eco/metal.tcl > $(METAL_BUILD)/metal.log 2>&1 || { tail -20 $(METAL_BUILD)/metal.log; exit 1; }
	@grep '^metal:' $(METAL_BUILD)/metal.log

$(METAL_BUILD)/gds.sha: $(METAL_BUILD)/metal.odb FORCE
	$(call stamp,$(METAL_BUILD)/metal.def flow/merge_gds.py)

$(METAL_BUILD)/metal.gds: $(METAL_BUILD)/gds.sha
	CELL_GDS="$(CELL_GDS)" MACRO_GDS="$(MACRO_GDS)" $(PYTHON_EXE) flow/merge_gds.py $(METAL_BUILD)/metal.def $@ \
	> $(METAL_BUILD)/merge_gds.log 2>&1 || { tail -20 $(METAL_BUILD)/merge_gds.log; exit 1; }
	@tail -1 $(METAL_BUILD)/merge_gds.log

# On its own result the stage must stop, since the OR cell no longer has an
# input on test_mode.
.PHONY: metal-fails
metal-fails: $(METAL_BUILD)/metal.odb eco/metal.tcl
	rm -rf $(METAL_BUILD)/cases/again
	mkdir -p $(METAL_BUILD)/cases/again
	! STAGE_DIR=$(METAL_BUILD)/cases/again STAGE_INPUT=$(METAL_BUILD)/metal.odb ECO_ROUTE_THREADS=$(ROUTE_THREADS) \
	$(PNR) eco/metal.tcl > $(METAL_BUILD)/cases/again/metal.log 2>&1
	grep -E '^Error: .*metal: _[0-9]+_ has no input on test_mode beside another input' $(METAL_BUILD)/cases/again/metal.log

# PARASITICS
$(METAL_BUILD)/spef/inputs.sha: $(METAL_BUILD)/metal.odb FORCE
	$(call stamp,$(METAL_BUILD)/metal.def scripts/extract_parasitics.tcl)

$(METAL_SPEF) &: $(METAL_BUILD)/spef/inputs.sha
	$(call extract,$(METAL_BUILD)/metal.def,$(METAL_BUILD)/spef)

# FUNCTIONAL MODE AGAINST RELEASE 1.1
# With test_mode and scan_en at 0 the routed netlist must equal release 1.1's,
# register by register. With test_mode at 1 in capture the two must differ, at
# the clock gates' test enables.
METAL_EQUIV = $(METAL_BUILD)/functional_equiv
METAL_EQUIV_CLOCKS = clk axil_clk
METAL_EQUIV_HELD = test_mode=0 scan_en=0
METAL_EQUIV_CAPTURE = test_mode=1 scan_en=0

.PHONY: metal-equiv metal-equiv-fails
metal-equiv: $(METAL_EQUIV)/func/equiv.log
metal-equiv-fails: $(METAL_EQUIV)/capture/equiv.log

write_layout_netlist = NETLIST_DB=$(1) NETLIST_OUT=$(2) NETLIST_FUNCTIONAL_OUT=$(2:.v=_functional.v) \
	NETLIST_REMOVED_PORTS=scan_out $(PNR) scripts/write_netlist.tcl > $(2:.v=.log) 2>&1 \
	|| { tail -20 $(2:.v=.log); exit 1; }

$(METAL_EQUIV)/netlists/release_11.v: $(BUILD)/final/final.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	$(call write_layout_netlist,$<,$@)

$(METAL_EQUIV)/netlists/metal.v: $(METAL_BUILD)/metal.odb scripts/write_netlist.tcl
	@mkdir -p $(@D)
	$(call write_layout_netlist,$<,$@)

# Each proof runs in its own folder, with its inputs one folder below.
$(METAL_EQUIV)/%/equiv.log: $(METAL_EQUIV)/netlists/release_11.v $(METAL_EQUIV)/netlists/metal.v tools/netlist_equiv.mk
	rm -rf $(@D)
	mkdir -p $(@D)/in
	cp $(METAL_EQUIV)/netlists/release_11.v $(METAL_EQUIV)/netlists/metal.v $(@D)/in/
	$(call equiv_netlists,$(@D),in/release_11.v,in/metal.v,$(METAL_EQUIV_CLOCKS),$(if $(filter func,$*),$(METAL_EQUIV_HELD),$(METAL_EQUIV_CAPTURE)))
	[ "$$(cat $(@D)/status)" -eq $(if $(filter func,$*),0,$(EQUIV_DIFFERENT_STATUS)) ] && cp $(@D)/run.log $@

# INDUSTRIAL REVISION OF RELEASE 1.1
# The industrial ECO on the commercial layout of release 1.1, as release 1.1
# built it, for the record's figures before the metal-only change.
ECO_11_BUILD = $(METAL_BUILD)/industrial_11
ECO_11_BEFORE = $(foreach scene,$(SCENES),$(ECO_11_BUILD)/before/$(scene).txt)
ECO_11_AFTER = $(foreach scene,$(SCENES),$(ECO_11_BUILD)/after/$(scene).txt)

$(ECO_11_BUILD)/before/inputs.sha: $(BUILD)/final/final.odb $(COMMERCIAL_SPEF) FORCE
	$(call stamp,$(BUILD)/final/final.odb $(COMMERCIAL_SPEF) $(ECO_SDC) $(FIGURES_SCRIPTS) $(ALL_LIBS) $(PNR_TOOL_FILES))

$(ECO_11_BUILD)/before/%.txt: $(ECO_11_BUILD)/before/inputs.sha
	FIGURES_MODE=$(word 1,$(subst _, ,$*)) FIGURES_CORNER=$(word 2,$(subst _, ,$*)) FIGURES_DB=$(BUILD)/final/final.odb \
	FIGURES_SPEF_DIR=$(BUILD)/final/spef FIGURES_OUT=$@ FLOW_THREADS=$(FIGURES_THREADS) \
	$(PNR) eco/figures.tcl > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

$(ECO_11_BUILD)/inputs.sha: $(BUILD)/final/final.odb $(COMMERCIAL_SPEF) $(ECO_11_BEFORE) FORCE
	$(call stamp,$(BUILD)/final/final.odb $(COMMERCIAL_SPEF) $(ECO_11_BEFORE) $(ECO_SDC) $(ECO_SCRIPTS) $(ALL_LIBS) \
	$(PNR_TOOL_FILES),$(ROUTE_THREADS) $(FLOW_THREADS))

$(ECO_11_BUILD)/eco.odb $(ECO_11_AFTER) &: $(ECO_11_BUILD)/inputs.sha
	$(call eco_stage,$(ECO_11_BUILD),$(SDC_ECO_FUNC),$(BUILD)/final/final,$(BUILD)/final/spef,$(ECO_11_BUILD)/before) \
	> $(ECO_11_BUILD)/eco.log 2>&1 || { tail -20 $(ECO_11_BUILD)/eco.log; exit 1; }
	@grep -E '^eco: [0-9]+ cells added' $(ECO_11_BUILD)/eco.log

# COMMERCIAL FIGURES
# Both commercial layouts under the commercial constraints, one mode and corner
# a session, as the industrial ECO's figures are taken.
COMMERCIAL_FIGURES_11 = $(foreach scene,$(SCENES),$(METAL_BUILD)/commercial_11/$(scene).txt)
COMMERCIAL_FIGURES_12 = $(foreach scene,$(SCENES),$(METAL_BUILD)/commercial_12/$(scene).txt)
commercial_figures = FIGURES_MODE=$(word 1,$(subst _, ,$(1))) FIGURES_CORNER=$(word 2,$(subst _, ,$(1))) \
	FIGURES_DB=$(2).odb FIGURES_SPEF_DIR=$(3) FIGURES_OUT=$@ FLOW_THREADS=$(FIGURES_THREADS) \
	SDC_ECO_FUNC=$(SDC_FUNC) SDC_ECO_SHIFT=$(SDC_SHIFT) $(PNR) eco/figures.tcl > $(@D)/$(1).log 2>&1 \
	|| { tail -20 $(@D)/$(1).log; exit 1; }

$(METAL_BUILD)/commercial_11/inputs.sha: $(BUILD)/final/final.odb $(COMMERCIAL_SPEF) FORCE
	$(call stamp,$(BUILD)/final/final.odb $(COMMERCIAL_SPEF) $(SDC_FUNC) $(SDC_SHIFT) $(FIGURES_SCRIPTS) $(ALL_LIBS) $(PNR_TOOL_FILES))

$(METAL_BUILD)/commercial_11/%.txt: $(METAL_BUILD)/commercial_11/inputs.sha
	$(call commercial_figures,$*,$(BUILD)/final/final,$(BUILD)/final/spef)

$(METAL_BUILD)/commercial_12/inputs.sha: $(METAL_BUILD)/metal.odb $(METAL_SPEF) FORCE
	$(call stamp,$(METAL_BUILD)/metal.odb $(METAL_SPEF) $(SDC_FUNC) $(SDC_SHIFT) $(FIGURES_SCRIPTS) $(ALL_LIBS) $(PNR_TOOL_FILES))

$(METAL_BUILD)/commercial_12/%.txt: $(METAL_BUILD)/commercial_12/inputs.sha
	$(call commercial_figures,$*,$(METAL_BUILD)/metal,$(METAL_BUILD)/spef)

# TEST ENABLE TIMING
# In shift mode every clock gate's test enable must be a timed endpoint, with
# its worst setup, hold and transition reported at the slow and fast corners.
# On release 1.1 the test enable was constant there, so the report must fail.
TEST_ENABLE = $(METAL_BUILD)/test_enable
TEST_ENABLE_REPORTS = $(foreach revision,commercial industrial,$(foreach corner,slow fast,$(TEST_ENABLE)/$(revision)_$(corner).log))
TEST_ENABLE_DEF_commercial = $(METAL_BUILD)/metal.def
TEST_ENABLE_DEF_industrial = $(ECO_BUILD)/eco.def
TEST_ENABLE_SPEF_commercial = $(METAL_BUILD)/spef
TEST_ENABLE_SPEF_industrial = $(ECO_BUILD)/spef
TEST_ENABLE_SDC_commercial = $(SDC_SHIFT)
TEST_ENABLE_SDC_industrial = $(SDC_ECO_SHIFT)
test_enable_revision = $(firstword $(subst _, ,$*))
test_enable_corner = $(lastword $(subst _, ,$*))
test_enable_report = CHECK_CORNER=$(2) CHECK_DEF=$(3) CHECK_SPEF_DIR=$(4) CHECK_SDC=$(5) \
	$(OPENROAD) scripts/report_test_enable.tcl > $(1).new 2>&1

.PHONY: test-enable test-enable-fails
test-enable: $(TEST_ENABLE_REPORTS)
test-enable-fails: $(TEST_ENABLE)/release_11_fails.log

$(TEST_ENABLE)/%.log: $(METAL_SPEF) $(INDUSTRIAL_SPEF) scripts/report_test_enable.tcl $(SDC_SHIFT) $(SDC_ECO_SHIFT)
	@mkdir -p $(@D)
	$(call test_enable_report,$@,$(test_enable_corner),$(TEST_ENABLE_DEF_$(test_enable_revision)),$(TEST_ENABLE_SPEF_$(test_enable_revision)),$(TEST_ENABLE_SDC_$(test_enable_revision))); \
	status=$$?; grep -E '^(test enable|FAIL)' $@.new; mv $@.new $@.out; [ $$status -eq 0 ] && mv $@.out $@

$(TEST_ENABLE)/release_11_fails.log: $(COMMERCIAL_SPEF) scripts/report_test_enable.tcl $(SDC_SHIFT)
	@mkdir -p $(@D)
	! $(call test_enable_report,$@,slow,$(BUILD)/final/final.def,$(BUILD)/final/spef,$(SDC_SHIFT))
	grep -E '^FAIL test enable: setup at slow times 0 of [0-9]+ pins' $@.new && mv $@.new $@

# RECORD
# The metal-only change's part of doc/eco_record.rst, from the checks that
# make signoff runs before it.
METAL_RECORD_INPUTS = $(METAL_BUILD)/commercial_11 $(METAL_BUILD)/commercial_12 $(METAL_BUILD)/industrial_11/after \
	$(ECO_BUILD)/after $(METAL_BUILD)/metal.log build/mask_diff/release/mask_diff.txt $(METAL_BUILD)/test_enable \
	$(CHECKS)/capture_base/capture.log.out $(CHECKS)/capture/capture.log $(CHECKS)/capture_eco/capture.log

$(METAL_BUILD)/metal_record.rst: $(COMMERCIAL_FIGURES_11) $(COMMERCIAL_FIGURES_12) $(ECO_11_AFTER) $(ECO_AFTER) \
	$(TEST_ENABLE_REPORTS) eco/metal_record.tcl eco/timing.tcl FORCE
	tclsh eco/metal_record.tcl $(METAL_RECORD_INPUTS) $@.new
	mv $@.new $@

doc/eco_record.rst: $(ECO_BUILD)/eco_record.rst $(METAL_BUILD)/metal_record.rst
	cat $^ > $@
