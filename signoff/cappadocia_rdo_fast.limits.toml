kind = "block"
kit = "ihp-sg13g2"
cells = 66000                     # twice the planned 33,000

# SPEED GRADE 160 MHZ
# The faster speed grade of the commercial revision: the same function, outline
# and pins, with the core clock at 160 MHz. Port budgets keep the share of the
# period that the 143 MHz grade gives each edge: west 40%, east 50% and
# AXI4-Lite 45% of its own period.

[limits]
ir_drop_pct = 3                   # per rail, static

[timing]
max_slew_ns = 1.2                 # core nets
max_delay_ns = 6.25               # resets and other asynchronous inputs

# CLOCKS
# The divided AXI clock comes first, because the first entry that matches binds.
[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.04, 0.21]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.04, 0.21]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.04, 0.21]

# WEST EDGE (40% of 6.25 ns)
[[timing.port]]
name = "src_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cand_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 20

# EAST EDGE (50% of 6.25 ns)
[[timing.port]]
name = "lvl_*"
modes = ["func"]
input_ns = [0.0, 3.125]
output_ns = [0.0, 3.125]
driver = "sg13g2_buf_4"
load_ff = 20

# NORTH EDGE (45% of 12.5 ns)
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 5.625]
output_ns = [0.0, 5.625]
driver = "sg13g2_buf_4"
load_ff = 20

# SOUTH EDGE
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]
driver = "sg13g2_buf_4"
load_ff = 20

[routing]
top_layer = "Metal5"              # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"    # TopMetal2 belongs to the chip

# SUSTAINED RATE
# The workload prints FIGURE block_cycles, the mean core cycles per 8x8 block (64 planned).
[[goal]]
figure = "bench_block_cycles"
max = 66

# OUTLINE
# The outline of the 143 MHz grade, 2212.32 x 1701.00 um, so that the faster
# grade drops into the same place in the chip.
[[goal]]
figure = "die_area_um2"
max = 3764000
