# HAND-OFF VIEW CHECK
# The LEF, netlist and Liberty of each revision as an integrator reads them:
# pins against the routed DEF and the netlist's ports, and the Liberty arcs of
# the named boundary paths against the block's own timing at each corner.
# Views are read from VIEW_CHECK_IN/REVISION, and results go to
# VIEW_CHECK_OUT/REVISION/check.
VIEW_CHECK_IN = build/handoff
VIEW_CHECK_OUT = build/handoff
VIEW_CHECK_DEF_commercial = $(BUILD)/final/final.def
VIEW_CHECK_DEF_industrial = build/eco/eco.def
VIEW_CHECK_REVISIONS = commercial industrial
VIEW_CHECK_CORNERS = slow typ fast
VIEW_CHECK_THREADS = 4

# West input, AXI4-Lite input, east output and AXI4-Lite output.
VIEW_CHECK_INPUTS = src_valid s_axil_awaddr[3]
VIEW_CHECK_OUTPUTS = lvl_data[9] s_axil_rvalid

# The model is written by the router's timer and checked here by OpenROAD's,
# which differ by up to 3 ps on these paths. An arc 1% off at 0.5 ns or more,
# a lost derate or a wrong corner lies beyond 5 ps.
VIEW_CHECK_TOLERANCE_PS = 5

TYP_LIB ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
TYP_MACRO_LIBS ?= $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
VIEW_CHECK_LIBS_slow = $(SLOW_LIB) $(SLOW_MACRO_LIBS)
VIEW_CHECK_LIBS_typ = $(TYP_LIB) $(TYP_MACRO_LIBS)
VIEW_CHECK_LIBS_fast = $(FAST_LIB) $(FAST_MACRO_LIBS)

.PHONY: handoff-check handoff-check-fails

handoff-check: $(foreach revision,$(VIEW_CHECK_REVISIONS),$(VIEW_CHECK_OUT)/$(revision)/check/views.log)
handoff-check-fails: $(foreach revision,$(VIEW_CHECK_REVISIONS),\
	$(VIEW_CHECK_OUT)/$(revision)/check/cases/lef_pin_west.log \
	$(VIEW_CHECK_OUT)/$(revision)/check/cases/liberty_setup_scaled.log)

# $(call view_check_run,REVISION,OVERRIDES) runs the check on a revision's
# views, with later options in OVERRIDES taking the place of a view.
view_check_views = $(VIEW_CHECK_IN)/$(1)/$(DESIGN_TOP)
view_check_run = python3 scripts/check_views.py --top $(DESIGN_TOP) --lef $(call view_check_views,$(1)).lef \
	--netlist $(call view_check_views,$(1)).v --def $(VIEW_CHECK_DEF_$(1)) \
	$(foreach corner,$(VIEW_CHECK_CORNERS),--liberty $(corner)=$(call view_check_views,$(1))_$(corner).lib \
	--timing $(corner)=$(VIEW_CHECK_OUT)/$(1)/check/timing_$(corner).txt) \
	--inputs $(foreach port,$(VIEW_CHECK_INPUTS),'$(port)') --outputs $(foreach port,$(VIEW_CHECK_OUTPUTS),'$(port)') \
	--tolerance-ps $(VIEW_CHECK_TOLERANCE_PS) $(2)

view_check_inputs = $(foreach corner,$(VIEW_CHECK_CORNERS),$(VIEW_CHECK_OUT)/$(1)/check/timing_$(corner).txt \
	$(call view_check_views,$(1))_$(corner).lib) $(call view_check_views,$(1)).lef $(call view_check_views,$(1)).v \
	$(VIEW_CHECK_DEF_$(1)) scripts/check_views.py

define view_check
$(VIEW_CHECK_OUT)/$(1)/check/timing_%.txt: $(VIEW_CHECK_IN)/$(1)/spef/%.spef $(call view_check_views,$(1))_func.sdc \
	$(VIEW_CHECK_DEF_$(1)) scripts/check_views_timing.tcl
	@mkdir -p $$(@D)
	CHECK_LIBS="$$(VIEW_CHECK_LIBS_$$*)" CHECK_DEF=$(VIEW_CHECK_DEF_$(1)) CHECK_SPEF=$$< \
	CHECK_SDC=$(call view_check_views,$(1))_func.sdc CHECK_MODEL_SDC=$$(@D)/$$*_model.sdc \
	CHECK_INPUTS="$(VIEW_CHECK_INPUTS)" CHECK_OUTPUTS="$(VIEW_CHECK_OUTPUTS)" \
	CHECK_TIMING=$$@.new CHECK_REPORT=$$(@D)/paths_$$*.rpt \
	$(OPENROAD) -threads $(VIEW_CHECK_THREADS) scripts/check_views_timing.tcl > $$(@D)/timing_$$*.log 2>&1 \
	|| { tail -20 $$(@D)/timing_$$*.log; exit 1; }
	mv $$@.new $$@

$(VIEW_CHECK_OUT)/$(1)/check/views.log: $(call view_check_inputs,$(1))
	$(call view_check_run,$(1)) > $$@.new 2>&1; status=$$$$?; cat $$@.new; mv $$@.new $$@.out; \
	[ $$$$status -eq 0 ] && mv $$@.out $$@

# The check must fail on a copy of the LEF with lvl_last moved from the east
# edge to the west, and on a copy of the slow Liberty with the first input's
# setup arc made 3% longer.
$(VIEW_CHECK_OUT)/$(1)/check/cases/lef_pin_west.log: $(call view_check_inputs,$(1)) tests/cases/lef_pin_west.sed
	@mkdir -p $$(@D)
	sed -f tests/cases/lef_pin_west.sed $(call view_check_views,$(1)).lef > $$(@D)/lef_pin_west.lef
	! cmp -s $$(@D)/lef_pin_west.lef $(call view_check_views,$(1)).lef
	! $(call view_check_run,$(1),--lef $$(@D)/lef_pin_west.lef) > $$@.new 2>&1
	grep '^FAIL pin sides .*lvl_last LEF west DEF east' $$@.new && mv $$@.new $$@

$(VIEW_CHECK_OUT)/$(1)/check/cases/liberty_setup_scaled.log: $(call view_check_inputs,$(1)) \
	tests/cases/liberty_setup_scaled.py
	@mkdir -p $$(@D)
	python3 tests/cases/liberty_setup_scaled.py $(call view_check_views,$(1))_slow.lib $$(@D)/liberty_setup_scaled.lib \
	'$(firstword $(VIEW_CHECK_INPUTS))'
	! $(call view_check_run,$(1),--liberty slow=$$(@D)/liberty_setup_scaled.lib) > $$@.new 2>&1
	grep -F 'FAIL timing slow $(firstword $(VIEW_CHECK_INPUTS)) setup rise' $$@.new && mv $$@.new $$@
endef

$(foreach revision,$(VIEW_CHECK_REVISIONS),$(eval $(call view_check,$(revision))))
