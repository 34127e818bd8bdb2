FORMAL_BUILD ?= build/formal
FORMAL_TIMEOUT = 900
FORMAL_FILES = formal/bank_ok.sby formal/bank_ok_formal.sv formal/kit_models.v formal/gated_clocks.tcl
FORMAL_TASKS = front back top
COEF_FILES = formal/coef_half.sby formal/bank_ok_formal.sv formal/kit_models.v formal/free_constant.v formal/gated_clocks.tcl
COEF_TASKS = front back top
WIN_LOAD_FILES = formal/win_load.sby formal/win_load_miter.sv formal/kit_models.v formal/gated_clocks.tcl
BLOCK_RESET_FILES = formal/block_reset.sby formal/block_reset_miter.sv formal/kit_models.v formal/gated_clocks.tcl
PRODUCT_FIRST_FILES = formal/product_first.sby formal/product_first_miter.sv formal/kit_models.v formal/gated_clocks.tcl
FORMAL_VALUES = 2 4
FORMAL_POWER = $(addprefix power_,skid_buffer_follow skid_buffer_hold level_out decision axil_regs recon) \
	$(foreach value,$(FORMAL_VALUES),power_cand_intake_equal_$(value) power_fwd_transform_ord_$(value) \
	power_fwd_transform_bd_$(value))
FORMAL_POWER_FAILS = $(addprefix power_,recon_no_drain cand_intake_d3_on_d1_valid fwd_transform_phase_swapped \
	skid_buffer_no_compare level_out_no_trailer_compare decision_isolation_cost_valid axil_regs_no_event_term)
FORMAL_DEFAULT := $(shell sed -n 's/^ *parameter int SAMPLES_PER_CYCLE = \([0-9]\).*/\1/p' rtl/cappadocia_rdo.sv)

ifeq ($(filter $(FORMAL_DEFAULT),$(FORMAL_VALUES)),)
$(error SAMPLES_PER_CYCLE of the top, '$(FORMAL_DEFAULT)', is not among FORMAL_VALUES)
endif

.PHONY: formal formal-fails

formal: $(foreach value,$(FORMAL_VALUES),$(foreach task,$(FORMAL_TASKS),$(FORMAL_BUILD)/bank_ok_$(task)_$(value)/status))
formal: $(foreach value,$(FORMAL_VALUES),$(foreach task,$(COEF_TASKS),$(FORMAL_BUILD)/coef_half_$(task)_$(value)/status))
formal: $(foreach value,$(FORMAL_VALUES),$(FORMAL_BUILD)/coef_half_order_$(value)/status)
formal: $(FORMAL_BUILD)/win_load/status
formal: $(foreach value,$(FORMAL_VALUES),$(FORMAL_BUILD)/block_reset_equal_$(value)/status)
formal-fails: $(FORMAL_BUILD)/no_decision_limit_front_$(FORMAL_DEFAULT)/status
formal-fails: $(FORMAL_BUILD)/coef_no_repair_front_$(FORMAL_DEFAULT)/status
formal-fails: $(FORMAL_BUILD)/win_load_while_offered/status
formal-fails: $(FORMAL_BUILD)/block_reset_slot_inverted_$(FORMAL_DEFAULT)/status
formal: $(FORMAL_BUILD)/product_first_equal/status
formal-fails: $(addprefix $(FORMAL_BUILD)/product_first_,$(addsuffix /status,e_win_on_first sample_on_static win_changes))
# The unit proofs against release 1.2 take its units from the repository's
# history, so they stand apart from the proofs that a checkout alone can run.
.PHONY: formal-power formal-power-fails
formal-power: $(foreach proof,$(FORMAL_POWER),$(FORMAL_BUILD)/$(proof)/status)
formal-power-fails: $(foreach case,$(FORMAL_POWER_FAILS),$(FORMAL_BUILD)/$(case)/status)

# BANK TERM OF THE MACROBLOCK START
# Each task runs at every value of SAMPLES_PER_CYCLE (task front_2 is front at
# two lanes). The front and back tasks prove the block order that the top task
# assumes. Anything but a proof fails, a timeout included.
$(FORMAL_BUILD)/bank_ok_%/status: $(RTL_FILES) $(FORMAL_FILES)
	@mkdir -p $(FORMAL_BUILD)
	cd formal && timeout $(FORMAL_TIMEOUT) sby -f -d $(abspath $(@D)) bank_ok.sby $* > $(abspath $(@D)).log 2>&1; \
	status=$$?; tail -2 $(abspath $(@D)).log; [ $$status -eq 0 ] && grep -q '^PASS' $(abspath $@)

# The decision limit is lifted in a copy of the RTL, so the intake can start
# blocks while two are open and a macroblock while the other bank still holds
# blocks. The front task at the design's own SAMPLES_PER_CYCLE must fail with
# a trace.
FORMAL_CASE = tests/cases/formal_no_decision_limit.patch
FORMAL_CASE_RTL = $(FORMAL_BUILD)/no_decision_limit_rtl

$(FORMAL_BUILD)/no_decision_limit_front_%/status: $(RTL_FILES) $(FORMAL_FILES) $(FORMAL_CASE)
	rm -rf $(@D) $(FORMAL_CASE_RTL)
	mkdir -p $(FORMAL_CASE_RTL)
	cp --parents $(RTL_FILES) $(FORMAL_CASE_RTL)
	patch -p1 -d $(FORMAL_CASE_RTL) < $(FORMAL_CASE)
	sed 's|^\.\./rtl/|$(abspath $(FORMAL_CASE_RTL))/rtl/|' formal/bank_ok.sby > $(FORMAL_CASE_RTL)/bank_ok.sby
	cd formal && timeout $(FORMAL_TIMEOUT) sby -f -d $(abspath $(@D)) $(abspath $(FORMAL_CASE_RTL))/bank_ok.sby front_$* \
	> $(abspath $(@D)).log 2>&1; tail -2 $(abspath $(@D)).log
	grep -q '^FAIL' $@ && ls $(@D)/engine_0/trace.vcd

# HALF SELECT OF THE RAM1 WRITE
# The surviving mutant holds the half select of ram1's write enable at 1.
# Each task runs on a copy of the RTL with the mutant applied, at every value
# of SAMPLES_PER_CYCLE, and so does the bank term's front task, whose results
# the front task assumes. Anything but a proof fails, a timeout included.
$(FORMAL_BUILD)/coef_%_rtl/coef_half.sby: $(RTL_FILES) $(COEF_FILES) $(FORMAL_FILES) tests/cases/coef_%.patch
	rm -rf $(@D)
	mkdir -p $(@D)
	cp --parents $(RTL_FILES) $(@D)
	patch -p1 -d $(@D) < tests/cases/coef_$*.patch
	sed 's|^\.\./rtl/|$(abspath $(@D))/rtl/|' formal/bank_ok.sby > $(@D)/bank_ok.sby
	sed 's|^\.\./rtl/|$(abspath $(@D))/rtl/|' formal/coef_half.sby > $@

$(FORMAL_BUILD)/coef_half_order_%/status: $(FORMAL_BUILD)/coef_half_mutant_rtl/coef_half.sby
	cd formal && timeout $(FORMAL_TIMEOUT) sby -f -d $(abspath $(@D)) $(abspath $(<D))/bank_ok.sby front_$* \
	> $(abspath $(@D)).log 2>&1; status=$$?; tail -2 $(abspath $(@D)).log; [ $$status -eq 0 ] && grep -q '^PASS' $(abspath $@)

$(FORMAL_BUILD)/coef_half_%/status: $(FORMAL_BUILD)/coef_half_mutant_rtl/coef_half.sby
	cd formal && timeout $(FORMAL_TIMEOUT) sby -f -d $(abspath $(@D)) $(abspath $<) $* > $(abspath $(@D)).log 2>&1; \
	status=$$?; tail -2 $(abspath $(@D)).log; [ $$status -eq 0 ] && grep -q '^PASS' $(abspath $@)

# With the half-1 write removed as well, the half-0 data stays in ram1. The
# front checks at the design's own SAMPLES_PER_CYCLE must fail with a trace,
# which the search task looks for with pdr.
$(FORMAL_BUILD)/coef_no_repair_front_%/status: $(FORMAL_BUILD)/coef_half_no_repair_rtl/coef_half.sby
	rm -rf $(@D)
	cd formal && timeout $(FORMAL_TIMEOUT) sby -f -d $(abspath $(@D)) $(abspath $<) front_search_$* > $(abspath $(@D)).log 2>&1; \
	tail -2 $(abspath $(@D)).log
	grep -q '^FAIL' $@ && ls $(@D)/engine_0/trace.vcd

# UNIT MITERS
# A unit runs beside a patched copy of itself, renamed with the suffix _mutant,
# on the same inputs and from the same start state. The copy is written from a
# patch in tests/cases named after the proof, for example win_load_mutant.patch.
$(FORMAL_BUILD)/win_load_%_rtl/win_load.sby: $(RTL_FILES) $(WIN_LOAD_FILES) tests/cases/win_load_%.patch
	rm -rf $(@D)
	mkdir -p $(@D)
	cp --parents rtl/rdo_decision.sv $(@D)
	patch -p1 -d $(@D) < tests/cases/win_load_$*.patch
	sed 's/^module rdo_decision$$/module rdo_decision_mutant/' $(@D)/rtl/rdo_decision.sv > $(@D)/rdo_decision_mutant.sv
	sed 's|^mutant/|$(abspath $(@D))/|' formal/win_load.sby > $@

$(FORMAL_BUILD)/block_reset_%_rtl/block_reset.sby: $(RTL_FILES) $(BLOCK_RESET_FILES) tests/cases/block_reset_%.patch
	rm -rf $(@D)
	mkdir -p $(@D)
	cp --parents rtl/rdo_cand_intake.sv $(@D)
	patch -p1 -d $(@D) < tests/cases/block_reset_$*.patch
	sed 's/^module rdo_cand_intake$$/module rdo_cand_intake_mutant/' $(@D)/rtl/rdo_cand_intake.sv > $(@D)/rdo_cand_intake_mutant.sv
	sed 's|^mutant/|$(abspath $(@D))/|' formal/block_reset.sby > $@

# WINNER REGISTER LOAD
# The surviving mutant loads the decision's winner register in every cycle in
# which it is free. Anything but a proof fails, a timeout included.
$(FORMAL_BUILD)/win_load/status: $(FORMAL_BUILD)/win_load_mutant_rtl/win_load.sby
	cd formal && timeout $(FORMAL_TIMEOUT) sby -f -d $(abspath $(@D)) $(abspath $<) > $(abspath $(@D)).log 2>&1; \
	status=$$?; tail -2 $(abspath $(@D)).log; [ $$status -eq 0 ] && grep -q '^PASS' $(abspath $@)

# Loading the register while the winner is offered and not taken replaces it
# at the decision's port. The miter must fail with a trace.
$(FORMAL_BUILD)/win_load_while_offered/status: $(FORMAL_BUILD)/win_load_while_offered_rtl/win_load.sby
	rm -rf $(@D)
	cd formal && timeout $(FORMAL_TIMEOUT) sby -f -d $(abspath $(@D)) $(abspath $<) > $(abspath $(@D)).log 2>&1; \
	tail -2 $(abspath $(@D)).log
	grep -q '^FAIL' $@ && ls $(@D)/engine_0/trace.vcd

# RESET VALUE OF THE INTAKE'S BLOCK COUNTER
# The surviving mutant resets the block counter to 4. Each task runs at every
# value of SAMPLES_PER_CYCLE. Anything but a proof fails, a timeout included.
$(FORMAL_BUILD)/block_reset_equal_%/status: $(FORMAL_BUILD)/block_reset_mutant_rtl/block_reset.sby
	cd formal && timeout $(FORMAL_TIMEOUT) sby -f -d $(abspath $(@D)) $(abspath $<) equal_$* > $(abspath $(@D)).log 2>&1; \
	status=$$?; tail -2 $(abspath $(@D)).log; [ $$status -eq 0 ] && grep -q '^PASS' $(abspath $@)

# The read slot, which no macroblock start sets, is reset to 1 instead. The
# miter at the design's own SAMPLES_PER_CYCLE must fail with a trace.
$(FORMAL_BUILD)/block_reset_slot_inverted_%/status: $(FORMAL_BUILD)/block_reset_slot_inverted_rtl/block_reset.sby
	rm -rf $(@D)
	cd formal && timeout $(FORMAL_TIMEOUT) sby -f -d $(abspath $(@D)) $(abspath $<) equal_$* > $(abspath $(@D)).log 2>&1; \
	tail -2 $(abspath $(@D)).log
	grep -q '^FAIL' $@ && ls $(@D)/engine_0/trace.vcd

# FIRST FLAG OF THE DEQUANTIZER'S PRODUCT STAGE
# The surviving mutant inverts product_first at both of its readers, d_first
# and the descriptor gate. The dequantizer and the inverse transform run
# beside the mutated dequantizer and an inverse transform of its own. The task
# first checks that the residual's cone holds nothing that product_first
# reaches. Anything but a proof fails, a timeout included.
PRODUCT_FIRST_RTL = $(FORMAL_BUILD)/product_first_mutant_rtl

$(PRODUCT_FIRST_RTL)/product_first.sby: $(RTL_FILES) $(PRODUCT_FIRST_FILES) tests/cases/product_first_mutant.sed
	rm -rf $(@D)
	mkdir -p $(@D)
	sed -f tests/cases/product_first_mutant.sed rtl/rdo_dequant.sv > $(@D)/rdo_dequant_mutant.sv
	[ $$(grep -c '~product_first' $(@D)/rdo_dequant_mutant.sv) -eq 2 ]
	grep -qx 'module rdo_dequant_mutant' $(@D)/rdo_dequant_mutant.sv
	sed 's|^mutant/|$(abspath $(@D))/|' formal/product_first.sby > $@

$(FORMAL_BUILD)/product_first_equal/status: $(PRODUCT_FIRST_RTL)/product_first.sby
	cd formal && timeout $(FORMAL_TIMEOUT) sby -f -d $(abspath $(@D)) $(abspath $<) equal > $(abspath $(@D)).log 2>&1; \
	status=$$?; tail -2 $(abspath $(@D)).log; [ $$status -eq 0 ] && grep -q '^PASS' $(abspath $@)

# $(call product_first_case) runs the equal task with both inverse transforms
# edited by the rule's sed script, which must change the file.
define product_first_case
rm -rf $(@D) $(@D)_rtl
mkdir -p $(@D)_rtl
sed -f $< rtl/rdo_inv_transform.sv > $(@D)_rtl/rdo_inv_transform.sv
! cmp -s rtl/rdo_inv_transform.sv $(@D)_rtl/rdo_inv_transform.sv
sed 's|^\.\./rtl/rdo_inv_transform\.sv$$|$(abspath $(@D))_rtl/rdo_inv_transform.sv|' \
	$(PRODUCT_FIRST_RTL)/product_first.sby > $(@D)_rtl/product_first.sby
grep -qx '$(abspath $(@D))_rtl/rdo_inv_transform.sv' $(@D)_rtl/product_first.sby
cd formal && timeout $(FORMAL_TIMEOUT) sby -f -d $(abspath $(@D)) $(abspath $(@D))_rtl/product_first.sby equal \
	> $(abspath $(@D)).log 2>&1; tail -2 $(abspath $(@D)).log
endef

# The winner register loads at a block's first word instead of its last, so
# it takes the descriptor that the mutant loads one word later. The miter
# must fail with a trace.
$(FORMAL_BUILD)/product_first_e_win_on_first/status: tests/cases/product_first_e_win_on_first.sed \
	$(PRODUCT_FIRST_RTL)/product_first.sby
	$(product_first_case)
	grep -q '^FAIL' $@ && ls $(@D)/engine_0/trace.vcd

# The residual register is clocked only for blocks that are not static, which
# brings the descriptor into its cone. The cone check must stop the task.
$(FORMAL_BUILD)/product_first_sample_on_static/status: tests/cases/product_first_sample_on_static.sed \
	$(PRODUCT_FIRST_RTL)/product_first.sby
	$(product_first_case)
	grep -q '^ERROR' $@ && grep -q 'Assertion failed: selection is not empty: w:original_sample' $(@D).log

# q_win may change in the cycle after any word, as if the quantizer took the
# next block inside the current one. The miter must fail with a trace.
$(FORMAL_BUILD)/product_first_win_changes/status: $(PRODUCT_FIRST_RTL)/product_first.sby
	rm -rf $(@D)
	cd formal && timeout $(FORMAL_TIMEOUT) sby -f -d $(abspath $(@D)) $(abspath $<) win_changes > $(abspath $(@D)).log 2>&1; \
	tail -2 $(abspath $(@D)).log
	grep -q '^FAIL' $@ && ls $(@D)/engine_0/trace.vcd

# RELEASE 1.4 AGAINST RELEASE 1.2
# Each unit runs beside its release 1.2 version, taken from the commit below
# and renamed with the suffix _release12. That commit holds release 1.1's RTL,
# which release 1.2 only patched in the top, so every unit here is release
# 1.2's. The lockstep's repair patch gives it the two port repairs that
# followed release 1.4 (the dequantizer's tables by QP and the readies gated
# with the synchronized reset), so that a proof compares the power changes
# alone. Both sides read the current package, which equals release 1.2's once
# repaired. Anything but a proof fails, a timeout included.
POWER_RELEASE = e5bb3d4
POWER_REPAIRS = tests/lockstep/release_12_repairs.patch
POWER_BUILD = $(FORMAL_BUILD)/release12
POWER_FILES = formal/kit_models.v formal/gated_clocks.tcl
POWER_SINGLE = $(addprefix $(FORMAL_BUILD)/power_,$(addsuffix /status,level_out decision axil_regs recon))

.PRECIOUS: $(POWER_BUILD)/rdo_%_release12.sv $(POWER_BUILD)/power_%.sby

# The copies are made again when the commit or the patch changes
$(POWER_BUILD)/inputs.sha: FORCE
	$(call stamp,$(POWER_REPAIRS),$(POWER_RELEASE))

$(POWER_BUILD)/release/repaired: $(POWER_BUILD)/inputs.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	git archive -o $(@D)/release.tar $(POWER_RELEASE) rtl
	tar -xf $(@D)/release.tar -C $(@D)
	patch -p1 -d $(@D) < $(POWER_REPAIRS)
	touch $@

$(POWER_BUILD)/rdo_%_release12.sv: $(POWER_BUILD)/release/repaired
	sed 's/^module rdo_$*\>/module rdo_$*_release12/' $(<D)/rtl/rdo_$*.sv > $@.new
	grep -q '^module rdo_$*_release12\>' $@.new
	mv $@.new $@

# The proof's release12/ paths lead to the folder above
$(POWER_BUILD)/power_%.sby: formal/power_%.sby formal/power_%_miter.sv $(POWER_BUILD)/rdo_%_release12.sv
	sed 's|^release12/|$(abspath $(@D))/|' $< > $@.new
	grep -qx '$(abspath $(@D))/rdo_$*_release12.sv' $@.new
	mv $@.new $@

# $(call power_prove,SBY,TASK)
power_prove = cd formal && timeout $(FORMAL_TIMEOUT) sby -f -d $(abspath $(@D)) $(abspath $(1)) $(2) \
	> $(abspath $(@D)).log 2>&1; status=$$?; tail -2 $(abspath $(@D)).log; [ $$status -eq 0 ] && grep -q '^PASS' $(abspath $@)

$(POWER_SINGLE): $(FORMAL_BUILD)/power_%/status: $(POWER_BUILD)/power_%.sby $(RTL_FILES) $(POWER_FILES)
	$(call power_prove,$<)

$(FORMAL_BUILD)/power_skid_buffer_%/status: $(POWER_BUILD)/power_skid_buffer.sby $(RTL_FILES) $(POWER_FILES)
	$(call power_prove,$<,$*)

$(FORMAL_BUILD)/power_cand_intake_%/status: $(POWER_BUILD)/power_cand_intake.sby $(RTL_FILES) $(POWER_FILES)
	$(call power_prove,$<,$*)

# The forward transform needs no old copy. Its miter holds every written entry
# to release 1.2's data expression.
$(FORMAL_BUILD)/power_fwd_transform_%/status: formal/power_fwd_transform.sby formal/power_fwd_transform_miter.sv \
	$(RTL_FILES) $(POWER_FILES)
	$(call power_prove,$<,$*)

# $(call power_case,UNIT,SBY,TASK) runs the proof on a copy of the unit edited
# by the rule's sed script, which must change it, and must see a failure with
# a trace.
define power_case
rm -rf $(@D) $(@D)_rtl
mkdir -p $(@D)_rtl
sed -f $< rtl/rdo_$(1).sv > $(@D)_rtl/rdo_$(1).sv
! cmp -s rtl/rdo_$(1).sv $(@D)_rtl/rdo_$(1).sv
sed 's|^\.\./rtl/rdo_$(1)\.sv$$|$(abspath $(@D))_rtl/rdo_$(1).sv|' $(2) > $(@D)_rtl/power_$(1).sby
grep -qx '$(abspath $(@D))_rtl/rdo_$(1).sv' $(@D)_rtl/power_$(1).sby
cd formal && timeout $(FORMAL_TIMEOUT) sby -f -d $(abspath $(@D)) $(abspath $(@D))_rtl/power_$(1).sby $(3) \
	> $(abspath $(@D)).log 2>&1; tail -2 $(abspath $(@D)).log
grep -q '^FAIL' $@ && ls $(@D)/engine_0/trace.vcd
endef

# The background stages no longer load during a drain, so the words that the
# buffer shifts in then take a stale background.
$(FORMAL_BUILD)/power_recon_no_drain/status: tests/cases/power_recon_no_drain.sed $(POWER_BUILD)/power_recon.sby \
	$(RTL_FILES) $(POWER_FILES)
	$(call power_case,recon,$(POWER_BUILD)/power_recon.sby)

# The third delay stage loads with d1_valid instead of its own beat
$(FORMAL_BUILD)/power_cand_intake_d3_on_d1_valid/status: tests/cases/power_cand_intake_d3_on_d1_valid.sed \
	$(POWER_BUILD)/power_cand_intake.sby $(RTL_FILES) $(POWER_FILES)
	$(call power_case,cand_intake,$(POWER_BUILD)/power_cand_intake.sby,equal_2)

# The column order's half lines take the phase of the other half. The bug
# lies beyond the depth of the induction, so the bounded search finds it.
$(FORMAL_BUILD)/power_fwd_transform_phase_swapped/status: tests/cases/power_fwd_transform_phase_swapped.sed \
	formal/power_fwd_transform.sby formal/power_fwd_transform_miter.sv $(RTL_FILES) $(POWER_FILES)
	$(call power_case,fwd_transform,formal/power_fwd_transform.sby,search_bd_2)

# The following slice no longer loads where its idle data changes
$(FORMAL_BUILD)/power_skid_buffer_no_compare/status: tests/cases/power_skid_buffer_no_compare.sed \
	$(POWER_BUILD)/power_skid_buffer.sby $(RTL_FILES) $(POWER_FILES)
	$(call power_case,skid_buffer,$(POWER_BUILD)/power_skid_buffer.sby,follow)

# The output register no longer follows a changed trailer between beats
$(FORMAL_BUILD)/power_level_out_no_trailer_compare/status: tests/cases/power_level_out_no_trailer_compare.sed \
	$(POWER_BUILD)/power_level_out.sby $(RTL_FILES) $(POWER_FILES)
	$(call power_case,level_out,$(POWER_BUILD)/power_level_out.sby)

# The queue entries see the descriptor with cost_valid instead of its own valid
$(FORMAL_BUILD)/power_decision_isolation_cost_valid/status: tests/cases/power_decision_isolation_cost_valid.sed \
	$(POWER_BUILD)/power_decision.sby $(RTL_FILES) $(POWER_FILES)
	$(call power_case,decision,$(POWER_BUILD)/power_decision.sby)

# The increments are not clocked at an AXI edge where only a new core event
# changes them, so the event is lost
$(FORMAL_BUILD)/power_axil_regs_no_event_term/status: tests/cases/power_axil_regs_no_event_term.sed \
	$(POWER_BUILD)/power_axil_regs.sby $(RTL_FILES) $(POWER_FILES)
	$(call power_case,axil_regs,$(POWER_BUILD)/power_axil_regs.sby)
