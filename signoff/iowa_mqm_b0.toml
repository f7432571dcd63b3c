include = "signoff/iowa_mqm_b0.limits.toml"
design = "$b0_dir/design.json"

# axi_clk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "axi_clk"]]

# the build folder; the baseline layout (A1's sources with A0's flow) is
# measured with -D b0_dir=build/iowa_mqm_b0_base
[vars]
b0_dir = "build/iowa_mqm_b0"

# B0 is A1's function (the A0 RTL with both A1 patches, and B0's own changes
# in b0/) laid out afresh, all layers, in A0's place
[files]
synth = "$b0_dir/synth/synth.v"
def = "$b0_dir/final/final.def"
gds = "$b0_dir/final/final.gds"

# a chip takes B0 in the place of A0 or A1: the outline, the pin shapes and
# the pin order stay A0's; cells, macros, grid and wires may all move
[frozen]
start = "build/iowa_mqm/final/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "B0 replaces A0 or A1 in a chip, so it keeps A0's outline, pin shapes and pin order; everything inside the core is laid out afresh"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

# the register port's readies against a core reset that falls one and two clk
# edges before an axi_clk edge; the design's bench already has twelve runs
[[extra_bench]]
top = "iowa_mqm_tb"
files = ["$b0_dir/src/tb/iowa_ref_model.sv", "$b0_dir/src/tb/iowa_mqm_tb.sv"]
inc = ["$b0_dir/src/tb"]
defines = { IOWA_CORE_RESET_EDGES = "4" }
plusargs = ["+test=reset_port +a1"]

# chain ends in functional operation, which the specification leaves free

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# resets in functional operation: each pin enters a two-stage synchronizer on
# its own clock, for assertion and release alike; the core reset follows its
# synchronizer through two plain registers

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asynchronous core reset pin, synchronized on clk before it reaches any register or SRAM input"

[[crossing]]
scheme = "reset"
from = ["axi_rst_n"]
modes = ["func"]
reason = "asynchronous register port reset pin, synchronized on axi_clk before it reaches any register"

# resets in scan shift: test_mode takes each reset from its pin

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "in test mode the tester drives rst_n directly, in step with the shift clock, and the synchronizer is bypassed"

[[crossing]]
scheme = "other"
from = ["axi_rst_n"]
modes = ["shift"]
reason = "in test mode the tester drives axi_rst_n directly, in step with the shift clock, and the synchronizer is bypassed"

# scan flops and chains are put in by the layout flow after synthesis

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for a scan flop and stitches 16 chains; the RTL declares the scan ports and ties scan_out low"

# the main DRC rules on every run, as the release run does at this size; the
# extra rules alone take over an hour on the die
[decks]
extra_rules = false

# registers are 32 bits wide and word-aligned, so the byte offset is never read

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register and window entry is one 32-bit word, and the interface ignores address bits 1 and 0"

