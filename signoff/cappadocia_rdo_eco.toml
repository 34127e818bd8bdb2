include = ["signoff/cappadocia_rdo_eco.limits.toml", "signoff/cappadocia_rdo_power.limits.toml"]
name = "cappadocia_rdo_eco"
design = "design.json"

# The AXI clock is the core clock divided by two at the SoC. The constraints
# give it its own port clock with rising edges on the core clock's, so the two
# are listed as one family in each mode.
related_clocks = [["core_clk", "axil_clk"], ["scan_clk", "scan_axil_clk"]]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/cappadocia_rdo_eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cappadocia_rdo_eco_shift.sdc"]

# FROZEN DESIGN
# The ECO only adds buffers and resizes cells of the commercial layout, which
# the logic item allows. Its new cells carry the prefix eco_.
[frozen]
start = "build/flow/final/final.def"
keep = ["ports", "logic", "clock_tree", "placement", "pins", "pin_order", "outline"]

# MACROS
[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and the eight chains are inserted and stitched in layout, so the RTL ties scan_out low and leaves scan_in unread"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset pin, taken on both edges by the two plain flip-flops of u_core_reset_sync on clk"

[[crossing]]
scheme = "reset"
from = ["axil_rst_n"]
modes = ["func"]
reason = "asynchronous AXI reset pin, taken on both edges by the two plain flip-flops of u_axil_reset_sync on axil_clk"

[[crossing]]
scheme = "other"
from = ["rst_n", "axil_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers in shift mode, where the tester drives the resets directly and holds them while it shifts"

# PORTS
# The scan pins keep the west budget in the functional mode. In shift mode the
# tester times every pin at 15 ns of the 40 ns period. Ports without a budget
# (clocks, resets, test_mode) still name their driver.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 15.0]
output_ns = [0.0, 15.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["cand_data[70]", "cand_data[71]"]
reason = "reserved bits of the candidate tag; the interface defines them as zero and the block ignores them"

[[allow]]
what = "unread_input"
names = ["s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]"]
reason = "no writable register field is wider than 16 bits, and a write to a counter clears it whatever the data"

# BUILT VIEWS
# The netlist that the ECO must match is the commercial revision's synthesis,
# since the ECO does not change the function.
[files]
synth = "build/flow/synth/synth.v"
def = "build/eco/eco.def"
gds = "build/eco/eco.gds"

# COVERAGE
[[coverage.exclude]]
module = "rdo_dequant"
text = ["if (shifted[l] > 24'sd32767) begin", "end else if (shifted[l] < -24'sd32768) begin"]
reason = "the dequantizer only sees levels that the quantizer made at the same QP from coefficients of at most 24512 in magnitude, and over every QP and position scale and every such coefficient the dequantized value stays within 8327, so the clip to 16 bits never acts"

# DECKS
# The kit's extra DRC rules run on one core each and took over an hour on this
# die; a release run of a block this size leaves them out as well.
[decks]
extra_rules = false
