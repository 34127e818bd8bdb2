# HAND-OFF VIEW CHECK
# The LEF, netlist and Liberty of each revision as an integrator reads them:
# pins against the routed DEF and the netlist's ports, and the Liberty arcs of
# the named boundary paths against the block's own timing at each corner.
# Results go to build/handoff/REVISION/check. In the rules below the stem (%)
# is the revision.
VIEW_CHECK_DEF_commercial = $(BUILD)/final/final.def
VIEW_CHECK_DEF_industrial = $(ECO_BUILD)/eco.def
VIEW_CHECK_THREADS = 4

# West input, AXI4-Lite input, east output and AXI4-Lite output.
VIEW_CHECK_INPUTS = src_valid s_axil_awaddr[3]
VIEW_CHECK_OUTPUTS = lvl_data[9] s_axil_rvalid

# The model is written by the router's timer and checked here by OpenROAD's,
# which differ by up to 3 ps on these paths. An arc 1% off at 0.5 ns or more,
# a lost derate or a wrong corner lies beyond 5 ps.
VIEW_CHECK_TOLERANCE_PS = 5

.PHONY: handoff-check handoff-check-fails

handoff-check: $(foreach revision,$(REVISIONS),$(HANDOFF)/$(revision)/check/views.log)
handoff-check-fails: $(foreach revision,$(REVISIONS),$(HANDOFF)/$(revision)/check/cases/lef_pin_west.log \
	$(HANDOFF)/$(revision)/check/cases/lef_chip_layer.log $(HANDOFF)/$(revision)/check/cases/lef_keepout.log \
	$(HANDOFF)/$(revision)/check/cases/liberty_setup_longer.log)

# OWN TIMING
# One corner a session, on the routed DEF with the view's SPEF and functional
# constraints.
view_timing = @mkdir -p $(@D); \
	CHECK_LIBS="$(2)" CHECK_DEF=$(VIEW_CHECK_DEF_$*) CHECK_SPEF=$(HANDOFF)/$*/spef/$(1).spef \
	CHECK_SDC=$(HANDOFF)/$*/$(DESIGN_TOP)_func.sdc CHECK_MODEL_SDC=$(@D)/$(1)_model.sdc \
	CHECK_INPUTS="$(VIEW_CHECK_INPUTS)" CHECK_OUTPUTS="$(VIEW_CHECK_OUTPUTS)" CHECK_TIMING=$@.new \
	CHECK_REPORT=$(@D)/paths_$(1).rpt $(OPENROAD) -threads $(VIEW_CHECK_THREADS) scripts/check_views_timing.tcl \
	> $(@D)/timing_$(1).log 2>&1 || { tail -20 $(@D)/timing_$(1).log; exit 1; }; mv $@.new $@

$(HANDOFF)/%/check/timing_slow.txt: $(HANDOFF)/%/spef/slow.spef $(HANDOFF)/%/$(DESIGN_TOP)_func.sdc \
	scripts/check_views_timing.tcl
	$(call view_timing,slow,$(SLOW_LIB) $(SLOW_MACRO_LIBS))

$(HANDOFF)/%/check/timing_typ.txt: $(HANDOFF)/%/spef/typ.spef $(HANDOFF)/%/$(DESIGN_TOP)_func.sdc \
	scripts/check_views_timing.tcl
	$(call view_timing,typ,$(TYP_LIB) $(TYP_MACRO_LIBS))

$(HANDOFF)/%/check/timing_fast.txt: $(HANDOFF)/%/spef/fast.spef $(HANDOFF)/%/$(DESIGN_TOP)_func.sdc \
	scripts/check_views_timing.tcl
	$(call view_timing,fast,$(FAST_LIB) $(FAST_MACRO_LIBS))

# COMPARISON
# Later options on the command line take the place of a view, for the failing
# cases.
view_check = $(PYTHON_EXE) scripts/check_views.py --top $(DESIGN_TOP) --lef $(HANDOFF)/$*/$(DESIGN_TOP).lef \
	--netlist $(HANDOFF)/$*/$(DESIGN_TOP).v --def $(VIEW_CHECK_DEF_$*) \
	$(foreach corner,$(CORNERS),--liberty $(corner)=$(HANDOFF)/$*/$(DESIGN_TOP)_$(corner).lib \
	--timing $(corner)=$(HANDOFF)/$*/check/timing_$(corner).txt) \
	--inputs $(foreach port,$(VIEW_CHECK_INPUTS),'$(port)') --outputs $(foreach port,$(VIEW_CHECK_OUTPUTS),'$(port)') \
	--tolerance-ps $(VIEW_CHECK_TOLERANCE_PS) --keepout-um $(KEEPOUT_SIZE) $(1)

VIEW_CHECK_INPUT_FILES = $(foreach corner,$(CORNERS),$(HANDOFF)/%/check/timing_$(corner).txt \
	$(HANDOFF)/%/$(DESIGN_TOP)_$(corner).lib) $(HANDOFF)/%/$(DESIGN_TOP).lef $(HANDOFF)/%/$(DESIGN_TOP).v \
	scripts/check_views.py

$(HANDOFF)/%/check/views.log: $(VIEW_CHECK_INPUT_FILES)
	$(call view_check) > $@.new 2>&1; status=$$?; cat $@.new; mv $@.new $@.out; [ $$status -eq 0 ] && mv $@.out $@

# FAILING CASES
# The check must fail on a copy of the LEF with lvl_last moved from the east
# edge to the west, on one that obstructs TopMetal2 or the keep-out (the first
# obstruction made to reach far east, whatever the outline), and on a
# copy of the slow Liberty with the first input's setup arc made 20 ps longer.
$(HANDOFF)/%/check/cases/lef_pin_west.log: $(VIEW_CHECK_INPUT_FILES) tests/cases/lef_pin_west.sed
	@mkdir -p $(@D)
	sed -f tests/cases/lef_pin_west.sed $(HANDOFF)/$*/$(DESIGN_TOP).lef > $(@D)/lef_pin_west.lef
	! cmp -s $(@D)/lef_pin_west.lef $(HANDOFF)/$*/$(DESIGN_TOP).lef
	! $(call view_check,--lef $(@D)/lef_pin_west.lef) > $@.new 2>&1
	grep '^FAIL pin sides .*lvl_last LEF west DEF east' $@.new && mv $@.new $@

$(HANDOFF)/%/check/cases/lef_chip_layer.log: $(VIEW_CHECK_INPUT_FILES) tests/cases/lef_chip_layer.sed
	@mkdir -p $(@D)
	sed -f tests/cases/lef_chip_layer.sed $(HANDOFF)/$*/$(DESIGN_TOP).lef > $(@D)/lef_chip_layer.lef
	! cmp -s $(@D)/lef_chip_layer.lef $(HANDOFF)/$*/$(DESIGN_TOP).lef
	! $(call view_check,--lef $(@D)/lef_chip_layer.lef) > $@.new 2>&1
	grep '^FAIL lef chip layer .*TopMetal2' $@.new && mv $@.new $@

$(HANDOFF)/%/check/cases/lef_keepout.log: $(VIEW_CHECK_INPUT_FILES) tests/cases/lef_keepout.sed
	@mkdir -p $(@D)
	sed -f tests/cases/lef_keepout.sed $(HANDOFF)/$*/$(DESIGN_TOP).lef > $(@D)/lef_keepout.lef
	! cmp -s $(@D)/lef_keepout.lef $(HANDOFF)/$*/$(DESIGN_TOP).lef
	! $(call view_check,--lef $(@D)/lef_keepout.lef) > $@.new 2>&1
	grep '^FAIL lef keep-out .*obstructed on Metal1' $@.new && mv $@.new $@

$(HANDOFF)/%/check/cases/liberty_setup_longer.log: $(VIEW_CHECK_INPUT_FILES) tests/cases/liberty_setup_longer.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) tests/cases/liberty_setup_longer.py $(HANDOFF)/$*/$(DESIGN_TOP)_slow.lib \
	$(@D)/liberty_setup_longer.lib '$(firstword $(VIEW_CHECK_INPUTS))'
	! $(call view_check,--liberty slow=$(@D)/liberty_setup_longer.lib) > $@.new 2>&1
	grep -F 'FAIL timing slow $(firstword $(VIEW_CHECK_INPUTS)) setup rise' $@.new && mv $@.new $@
