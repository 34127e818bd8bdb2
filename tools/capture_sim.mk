# CAPTURE FAULT SIMULATION
# Used by the capture test in tests/capture/capture.mk, whose fault slices run
# side by side, and by the X-injection lockstep (tests/lockstep/lockstep_x.mk):
# the same as four_state_sim in tools.mk, with the build on one thread too. It stands apart from tools.mk, whose content every layout stage's
# stamp includes.
CAPTURE_SIM = poppy sim --threads 1 --build-threads 1 -nospecify +define+FUNCTIONAL
capture_sim = $(CAPTURE_SIM) --top $(1) $(2) $(addprefix -v ,$(3)) $(4)
