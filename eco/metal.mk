METAL_BUILD = build/metal
METAL_RTL_FILES = $(addprefix $(METAL_BUILD)/,$(RTL_FILES))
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
