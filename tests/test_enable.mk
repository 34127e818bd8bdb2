# TEST ENABLE TIMING
# In shift mode every clock gate's test enable must be a timed endpoint, with
# its worst setup, hold and transition reported at the slow and fast corners,
# on both revisions with their own extraction.
TEST_ENABLE = $(CHECKS)/test_enable
TEST_ENABLE_REPORTS = $(foreach revision,commercial industrial,$(foreach corner,slow fast,$(TEST_ENABLE)/$(revision)_$(corner).log))
TEST_ENABLE_DEF_commercial = $(BUILD)/final/final.def
TEST_ENABLE_DEF_industrial = $(ECO_BUILD)/eco.def
TEST_ENABLE_SPEF_commercial = $(BUILD)/final/spef
TEST_ENABLE_SPEF_industrial = $(ECO_BUILD)/spef
TEST_ENABLE_SDC_commercial = $(SDC_SHIFT)
TEST_ENABLE_SDC_industrial = $(SDC_ECO_SHIFT)
test_enable_revision = $(firstword $(subst _, ,$*))
test_enable_corner = $(lastword $(subst _, ,$*))
test_enable_report = CHECK_CORNER=$(2) CHECK_DEF=$(3) CHECK_SPEF_DIR=$(4) CHECK_SDC=$(5) \
	$(OPENROAD) scripts/report_test_enable.tcl > $(1).new 2>&1

.PHONY: test-enable test-enable-fails
test-enable: $(TEST_ENABLE_REPORTS)
test-enable-fails: $(TEST_ENABLE)/test_mode_fails.log

$(TEST_ENABLE)/%.log: $(COMMERCIAL_SPEF) $(INDUSTRIAL_SPEF) scripts/report_test_enable.tcl $(SDC_SHIFT) $(SDC_ECO_SHIFT)
	@mkdir -p $(@D)
	$(call test_enable_report,$@,$(test_enable_corner),$(TEST_ENABLE_DEF_$(test_enable_revision)),$(TEST_ENABLE_SPEF_$(test_enable_revision)),$(TEST_ENABLE_SDC_$(test_enable_revision))); \
	status=$$?; grep -E '^(test enable|FAIL)' $@.new; mv $@.new $@.out; [ $$status -eq 0 ] && mv $@.out $@

# FAILING CASE
# On the copy of the commercial layout whose test enables hang on test_mode
# (tests/capture/capture.mk) the test enable is constant in shift mode, so the
# report must fail there. The copy gets an extraction of its own.
TEST_MODE_CASE_SPEF = $(foreach corner,$(CORNERS),$(TEST_MODE_CASE)/spef/$(corner).spef)

$(TEST_MODE_CASE_SPEF) &: $(TEST_MODE_CASE_DEF) scripts/extract_parasitics.tcl
	@mkdir -p $(TEST_MODE_CASE)/spef
	$(call extract,$(TEST_MODE_CASE_DEF),$(TEST_MODE_CASE)/spef)

$(TEST_ENABLE)/test_mode_fails.log: $(TEST_MODE_CASE_SPEF) scripts/report_test_enable.tcl $(SDC_SHIFT)
	@mkdir -p $(@D)
	! $(call test_enable_report,$@,slow,$(TEST_MODE_CASE_DEF),$(TEST_MODE_CASE)/spef,$(SDC_SHIFT))
	grep -E '^FAIL test enable: setup at slow times 0 of [0-9]+ pins' $@.new && mv $@.new $@
