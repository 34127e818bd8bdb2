kind = "block"
kit = "ihp-sg13g2"
cells = 66000                     # twice the planned 33,000

[limits]
ir_drop_pct = 3                   # per rail, static

[timing]
max_slew_ns = 1.2                 # core nets
max_delay_ns = 7.0                # resets and other asynchronous inputs

# CLOCKS
# The divided AXI clock comes first, because the first entry that matches binds.
[[timing.clock]]
name = "axil_clk"
modes = ["func"]
period_ns = 14.0
uncertainty_ns = [0.04, 0.21]

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 7.0
uncertainty_ns = [0.04, 0.21]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.04, 0.21]

# WEST EDGE
[[timing.port]]
name = "src_*"
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "cand_*"
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]
driver = "sg13g2_buf_4"
load_ff = 20

# EAST EDGE
[[timing.port]]
name = "lvl_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

# NORTH EDGE
[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 6.3]
output_ns = [0.0, 6.3]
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
# Frozen at the RTL of the area recovery: 2212.32 x 1701.00 um (1.3:1), which
# gives 52% utilization of the core less the south-east keep-out.
[[goal]]
figure = "die_area_um2"
max = 3764000
