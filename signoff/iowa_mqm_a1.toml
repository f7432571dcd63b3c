include = "signoff/iowa_mqm_a1.limits.toml"
design = "build/iowa_mqm_a1/design.json"

# axi_clk is clk divided by two outside the block, rising edges aligned
related_clocks = [["clk", "axi_clk"]]

# the patched RTL's own synthesis is the reference of the equivalence check;
# the layout is A0's with the two metal-only changes
[files]
synth = "build/iowa_mqm_a1/synth/synth.v"
def = "build/iowa_mqm_a1/final/final.def"
gds = "build/iowa_mqm_a1/final/final.gds"

# metal-only: every cell, fill included, stays where A0 put it, and only the
# wires and vias of Metal1 and above change
[frozen]
start = "build/iowa_mqm_a1/a0/final.def"
keep = ["placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "A1 is a metal-only respin of the routed A0 layout, built from spare cells"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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

# chain ends in functional operation, which the specification leaves free

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]

# resets in functional operation: each pin enters a two-stage synchronizer on
# its own clock, for assertion and release alike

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
