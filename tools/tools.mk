# SYNTHESIS
SYNTH_VERSION_COMMAND = gatesyn --version
SYNTH = gatesyn tools/synth.tcl
SYNTH_THREADS = 8
SYNTH_DONT_USE = sg13g2_sdf* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp sg13g2_dlygate* \
	sg13g2_dlh* sg13g2_dll* sg13g2_ebufn* sg13g2_einvn* sg13g2_dfrbp_2 sg13g2_fill* sg13g2_decap*
SYNTH_TOOL_FILES = tools/synth.tcl tools/tools.mk

# PLACE AND ROUTE
# The flow's stages are OpenROAD Tcl. The databases that this tool writes are read
# back by its own later stages; other tools get the DEF.
PNR_VERSION_COMMAND = laypnr -version
PNR = laypnr -exit
FLOW_HOOKS = tools/hooks
PNR_TOOL_FILES = tools/tools.mk $(wildcard tools/hooks/*.tcl)

export FLOW_HOOKS

# FOUR-STATE SIMULATION
# Used by the reset X check and the scan shift simulation in tests/checks.mk.
# $(call four_state_sim,TOP,SOURCES,MODEL FILES,PLUSARGS) compiles and runs in
# four states from an unknown start, with the cells' timing blocks off, and
# exits non-zero on $error or a failed assertion.
FOUR_STATE_SIM = poppy sim --threads 1 -nospecify +define+FUNCTIONAL
four_state_sim = $(FOUR_STATE_SIM) --top $(1) $(2) $(addprefix -v ,$(3)) $(4)

# EQUIVALENCE
# Used by the equivalence check in ci.mk. A second synthesis run writes its inner
# stages for the checker, by the same script with the stages added to its
# synthesize command, which leaves the netlist as it is. The reference is the RTL
# as one flat module, and the job comes from tools/eqcheck/job.yaml. With two
# clocks the rule on pulses at clocks and resets is off, so glitches and clock
# crossings are not checked here. Only exit status 0 is a proof.
SYNTH_STAGES = gatesyn -e 'rename synthesize synthesize_plain; proc synthesize {args} { synthesize_plain {*}$$args -stages $$::env(SYNTH_STAGES_DIR) }; source tools/synth.tcl'
EQUIV_REFERENCE = gatesyn ref --top $(DESIGN_TOP) $(addprefix --lib ,$(SLOW_LIB) $(SLOW_MACRO_LIBS))
EQUIV = eqcheck --config
EQUIV_THREADS = 4
EQUIV_WALL_S = 1200
EQUIV_DIFFERENT_STATUS = 1
EQUIV_VERDICT = grep -h 'Verdict:'
EQUIV_TOOL_FILES = tools/tools.mk tools/eqcheck/job.yaml

# $(call equiv_reference,REMOVED OUTPUTS,FILE,SOURCES)
equiv_reference = $(EQUIV_REFERENCE) $(addprefix --remove-port ,$(1)) --findings $(2).findings -o $(2) $(3)

# $(call equiv_run,FOLDER,REFERENCE,NETLIST,STAGES,CLOCKS,HELD INPUTS as NAME=VALUE)
# writes the job into FOLDER, runs it there and keeps its exit status in
# FOLDER/status. The paths count from FOLDER. The checker refuses inputs that lie
# in its own folder or are reached through a link, so they go one folder below and
# the checker runs in the real folder.
define equiv_run
	$(call equiv_job,$(1)/job.yaml,$(2),$(3),$(4),$(5),$(6))
	cd "$$(realpath $(1))" && { $(EQUIV) job.yaml > run.log 2>&1; echo $$? > status; }
	@$(EQUIV_VERDICT) $(1)/run.log
endef

equiv_comma = ,
equiv_space = $(equiv_empty) $(equiv_empty)
equiv_list = $(subst $(equiv_space),$(equiv_comma)$(equiv_space),$(strip $(foreach word,$(1),'$(word)')))
equiv_map = $(subst ;,$(equiv_comma)$(equiv_space),$(subst =,: ,$(subst $(equiv_space),;,$(strip $(1)))))
equiv_job = sed -e "s|@REFERENCE@|$(2)|g" -e "s|@NETLIST@|$(3)|" -e "s|@HINTS@|$(4)|" -e "s|@TOP@|$(DESIGN_TOP)|g" \
	-e "s|@LIBERTY@|$(call equiv_list,$(abspath $(SLOW_LIB) $(SLOW_MACRO_LIBS)))|" -e "s|@CLOCKS@|$(call equiv_list,$(5))|" \
	-e "s|@CONSTANTS@|$(call equiv_map,$(6))|" -e "s|@WALL@|$(EQUIV_WALL_S)|" -e "s|@THREADS@|$(EQUIV_THREADS)|" \
	tools/eqcheck/job.yaml > $(1)
