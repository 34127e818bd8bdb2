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
