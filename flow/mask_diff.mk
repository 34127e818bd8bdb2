# MASK DIFFERENCE
# Two layouts compared layer by layer on their merged GDS, with the nets whose
# routing differs between their DEFs. Only metal and via layers may differ.
# The rules compare the files as they stand and build neither, so a missing
# file fails the comparison.
MASK_OLD_GDS = $(BUILD)/final/final.gds
MASK_OLD_DEF = $(BUILD)/final/final.def
MASK_NEW_GDS = build/metal/metal.gds
MASK_NEW_DEF = build/metal/metal.def
MASK_DIFF_OUT = build/mask_diff/release
MASK_DIFF_THREADS = 4
LAYER_PROPERTIES ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
PYTHON_EXE ?= python3

compare_masks = $(PYTHON_EXE) scripts/compare_masks.py $(1) $(2) $(3) $(4) --layer-properties $(LAYER_PROPERTIES) \
	--threads $(MASK_DIFF_THREADS) --report $(5)/mask_diff.txt > $(5)/mask_diff.log 2>&1

.PHONY: mask-diff mask-diff-fails mask-diff-metal

mask-diff: scripts/compare_masks.py
	@mkdir -p $(MASK_DIFF_OUT)
	$(call compare_masks,$(MASK_OLD_GDS),$(MASK_OLD_DEF),$(MASK_NEW_GDS),$(MASK_NEW_DEF),$(MASK_DIFF_OUT)); status=$$?; \
	cat $(MASK_DIFF_OUT)/mask_diff.log; exit $$status

# FAILING CASE
# The industrial revision adds and resizes cells, so against the commercial one
# the comparison must fail on front-end layers.
MASK_CASES = build/mask_diff/cases

mask-diff-fails: scripts/compare_masks.py
	@mkdir -p $(MASK_CASES)/industrial
	! $(call compare_masks,$(BUILD)/final/final.gds,$(BUILD)/final/final.def,$(ECO_BUILD)/eco.gds,$(ECO_BUILD)/eco.def,$(MASK_CASES)/industrial)
	grep -E '^FAIL mask-diff: layers other than metal and via differ: .*(Activ|GatPoly|Cont)\.' \
	$(MASK_CASES)/industrial/mask_diff.log

# METAL-ONLY CASE
# A copy of the commercial layout with one Metal2 shape moved and one net's
# Metal2 wire lengthened must pass, with Metal2 and that net listed.
mask-diff-metal: scripts/compare_masks.py tests/cases/metal_only_variant.py
	@mkdir -p $(MASK_CASES)/metal_only
	$(PYTHON_EXE) tests/cases/metal_only_variant.py $(BUILD)/final/final.gds $(BUILD)/final/final.def \
	$(MASK_CASES)/metal_only/variant.gds $(MASK_CASES)/metal_only/variant.def > $(MASK_CASES)/metal_only/variant.log
	$(call compare_masks,$(BUILD)/final/final.gds,$(BUILD)/final/final.def,$(MASK_CASES)/metal_only/variant.gds,\
	$(MASK_CASES)/metal_only/variant.def,$(MASK_CASES)/metal_only)
	grep -E '^PASS mask-diff: only metal and via layers differ: Metal2\.drawing \(10/0\)$$' \
	$(MASK_CASES)/metal_only/mask_diff.log
	grep -E "^  rerouted: $$(sed -n 's/^case: net \(.*\) rerouted$$/\1/p' $(MASK_CASES)/metal_only/variant.log)$$" \
	$(MASK_CASES)/metal_only/mask_diff.log
