# SETTINGS OF THE 160 MHZ SPEED GRADE
# Read after flow/settings.tcl, whose values stand unless they are set again here.

# TIMING REPAIR
# The trial at 6.25 ns (run 027) met sign-off with +0.148 ns, on select registers
# of the forward and inverse transforms that fan out to wide multiplexers, and
# +0.217 ns on the dequantizer's first multiply stage at global routing. Repair
# after the tree and on global routes keeps this much in hand on those paths.
set setup_margin 0.15

# PLACEMENT
# In the trial the background-difference forward transform spread into the
# opening between the two south macro pairs, and seven gcell edges at the
# opening's mouth, level with the inner macros' top edge, went over their
# adjusted capacity. The density in the opening, up to 40 um above the inner
# macros, is capped so that the array stays in the middle band.
set south_opening_cap 40                  ;# percent
set south_opening_cap_height 40.0         ;# um above the pairs
