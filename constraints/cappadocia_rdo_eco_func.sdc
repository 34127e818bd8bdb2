# The industrial revision times the commercial constraints with more hold margin
# and a lower transition limit, so it reads them unchanged and then overrides.
source [file join [file dirname [info script]] cappadocia_rdo_func.sdc]

# HOLD UNCERTAINTY
# Setup keeps 0.21 ns, and the 0.2 ns between the two clocks stays on top.
set_clock_uncertainty -hold 0.06 [get_clocks {core_clk axil_clk}]
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks axil_clk] -hold 0.26
set_clock_uncertainty -from [get_clocks axil_clk] -to [get_clocks core_clk] -hold 0.26

# TRANSITION
set_max_transition 0.9 [current_design]
