kind = "block"
kit = "ihp-sg13g2"

# WORKLOAD POWER
# Release 1.4 takes at least an eighth off release 1.2's 80.0 mW of workload
# power at 143 MHz, on the same workload, corner and period, in both revisions.
[[goal]]
figure = "power_mw"
max = 70.0
