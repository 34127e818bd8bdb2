# WORKLOAD POWER BREAKDOWN
# The bench's workload run on the netlist of a layout (POWER_DEF) gives the
# activity, and OpenROAD reports the power at the typical corner by group and
# by unit into build/power/POWER_NAME. The layout's own typical extraction is
# made here unless POWER_SPEF names another. power-breakdown-placed takes a
# placed DEF and estimates its wires instead.
POWER_NAME = final
POWER_DEF = $(BUILD)/final/final.def
POWER_DIR = build/power/$(POWER_NAME)
POWER_SPEF = $(POWER_DIR)/parasitics/typ.spef
POWER_PLACED_DEF = $(BUILD)/place/place.def
POWER_PLACED_NAME = placed
POWER_LIB = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
POWER_MACRO_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
POWER_RUN = +test=workload +seed=1 +period_ns=$(BENCH_PERIOD_NS)
POWER_SCOPE = cappadocia_rdo_tb/dut
POWER_RUN_SECONDS = 600
POWER_BENCH = tests/power/power_scan_flop.sv tests/power/power_window.sv tests/power/power_main.cpp
POWER_VERILATOR = verilator --cc --exe --build --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -DFUNCTIONAL --trace-saif --trace-underscore \
	--top-module cappadocia_rdo_tb -o simulation

.PHONY: power-breakdown power-breakdown-placed power-breakdown-fails

power-breakdown: $(POWER_DIR)/breakdown.txt

power-breakdown-placed:
	$(MAKE) --no-print-directory power-breakdown POWER_DEF=$(POWER_PLACED_DEF) POWER_NAME=$(POWER_PLACED_NAME) POWER_SPEF=

# NETLIST
$(POWER_DIR)/netlist.v: $(POWER_DEF) tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	NETLIST_DEF=$(POWER_DEF) NETLIST_OUT=$@ $(OPENROAD) tests/scan/write_netlist.tcl \
	> $(@D)/write_netlist.log 2>&1 || { tail -20 $(@D)/write_netlist.log; exit 1; }

# In Verilator the kit's flop model never leaves reset, because the delayed copy
# of its reset pin is left undriven, so the flops take the project's own model. Any
# other sequential cell would stop the build here.
$(POWER_DIR)/simulation.v: $(POWER_DIR)/netlist.v
	sed -E 's/^ sg13g2_sdfrbpq_[12] / power_scan_flop /' $< > $@.new
	! grep -E -m1 '^ sg13g2_(s?df|dl[hl]|lgcp|sighold)' $@.new
	grep -q '^ power_scan_flop ' $@.new && mv $@.new $@

# SIMULATION
$(POWER_DIR)/obj/simulation: $(POWER_DIR)/simulation.v $(POWER_BENCH) $(BENCH_FILES)
	$(POWER_VERILATOR) -Mdir $(@D) $(addprefix -v ,$(CELL_MODELS)) $(SRAM_MODELS) $(POWER_BENCH) $< $(BENCH_FILES) \
	> $(POWER_DIR)/build.log 2>&1 || { tail -20 $(POWER_DIR)/build.log; exit 1; }

# The run and its copy that stops at the end of reset go side by side. The
# workload must pass the bench on the netlist too.
$(POWER_DIR)/window.saif: $(POWER_DIR)/obj/simulation scripts/saif_window.py
	status=0; \
	timeout $(POWER_RUN_SECONDS) $< $(POWER_RUN) +saif=$(@D)/run.saif > $(@D)/run.log 2>&1 & run=$$!; \
	timeout $(POWER_RUN_SECONDS) $< $(POWER_RUN) +reset_only +saif=$(@D)/reset.saif > $(@D)/reset.log 2>&1 & reset=$$!; \
	wait $$run || status=1; wait $$reset || status=1; [ $$status -eq 0 ]
	$(call bench_passed,$(@D)/run.log) || { tail -5 $(@D)/run.log; exit 1; }
	grep '^power: window' $(@D)/run.log
	$(PYTHON_EXE) scripts/saif_window.py $(@D)/run.saif $(@D)/reset.saif $(POWER_SCOPE) $@.new
	mv $@.new $@

# TYPICAL PARASITICS
$(POWER_DIR)/parasitics/typ.spef: $(POWER_DEF) scripts/extract_parasitics.tcl
	@mkdir -p $(@D)
	EXTRACT_DEF=$(POWER_DEF) EXTRACT_OUT_DIR=$(@D) $(OPENROAD) scripts/extract_parasitics.tcl \
	> $(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; exit 1; }

# REPORT
# $(call power_report,SAIF,REPORT,SPEF) runs the report on one activity file.
power_report = POWER_DEF=$(POWER_DEF) POWER_SPEF=$(3) POWER_SAIF=$(1) POWER_SCOPE=$(POWER_SCOPE) \
	POWER_SIMULATION_LOG=$(POWER_DIR)/run.log POWER_REPORT=$(2) POWER_LIB=$(POWER_LIB) \
	POWER_MACRO_LIBS="$(POWER_MACRO_LIBS)" $(OPENROAD) scripts/report_power_breakdown.tcl

$(POWER_DIR)/breakdown.txt: $(POWER_DIR)/window.saif $(POWER_SPEF) $(POWER_DEF) scripts/report_power_breakdown.tcl \
		$(SDC_FUNC)
	$(call power_report,$<,$@.new,$(POWER_SPEF)) > $(@D)/report.log 2>&1; status=$$?; \
	grep -E '^power: |^=|^[a-zA-Z].*[0-9]%$$' $(@D)/report.log; \
	[ $$status -eq 0 ] && grep -q '^power: total [0-9.]* mW' $(@D)/report.log && mv $@.new $@

# FAILING CASES
# A SAIF cut off halfway, one without the scopes of the unnamed logic cells,
# and one whose clock tree and clock pins never toggle must each stop the
# report. They run on estimated wires, since the activity checks come before
# any wire matters.
POWER_FAILS = $(POWER_DIR)/fails

power-breakdown-fails: $(POWER_DIR)/window.saif tests/cases/power_clock_stopped.awk \
		tests/cases/power_logic_unannotated.awk scripts/report_power_breakdown.tcl
	@mkdir -p $(POWER_FAILS)
	head -c $$(($$(stat -c %s $<) / 2)) $< > $(POWER_FAILS)/truncated.saif
	! $(call power_report,$(POWER_FAILS)/truncated.saif,$(POWER_FAILS)/truncated.txt,) > $(POWER_FAILS)/truncated.log 2>&1
	grep -m1 '^power: FAIL' $(POWER_FAILS)/truncated.log
	awk -f tests/cases/power_logic_unannotated.awk $< > $(POWER_FAILS)/logic_unannotated.saif
	! $(call power_report,$(POWER_FAILS)/logic_unannotated.saif,$(POWER_FAILS)/logic_unannotated.txt,) \
	> $(POWER_FAILS)/logic_unannotated.log 2>&1
	grep -m1 '^power: FAIL the SAIF annotates' $(POWER_FAILS)/logic_unannotated.log
	awk -f tests/cases/power_clock_stopped.awk $< > $(POWER_FAILS)/clock_stopped.saif
	! $(call power_report,$(POWER_FAILS)/clock_stopped.saif,$(POWER_FAILS)/clock_stopped.txt,) \
	> $(POWER_FAILS)/clock_stopped.log 2>&1
	grep -m1 '^power: FAIL clock' $(POWER_FAILS)/clock_stopped.log
