# $(call equiv_netlists,FOLDER,GOLDEN,CANDIDATE,CLOCKS,HELD INPUTS as NAME=VALUE)
# proves two netlists of the same layout equal register by register, with the
# held inputs at their values, and keeps the exit status in FOLDER/status. The
# paths count from FOLDER, for the reasons given at equiv_run in
# tools.mk.
EQUIV_NETLISTS = eqcheck --paired --threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S)
equiv_netlists = ( cd "$$(realpath $(1))" && { $(EQUIV_NETLISTS) $(2) $(3) --top $(DESIGN_TOP) \
	$(addprefix --lib ,$(abspath $(SLOW_LIB) $(SLOW_MACRO_LIBS))) $(addprefix --clock ,$(4)) \
	$(addprefix --const ,$(5)) > run.log 2>&1; echo $$? > status; } ); $(EQUIV_VERDICT_NETLISTS) $(1)/run.log
EQUIV_VERDICT_NETLISTS = grep -h -E '^(EQUIVALENT|NOT-EQUIVALENT|NO ANSWER)'
