# IOWA-MQM sign-off limits, from the specification's targets.
# The A1 respin's limits include this file.

kind = "block"
kit = "ihp-sg13g2"

# ceiling: twice the planned 105,000 instances
cells = 210000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# clocks by mode

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 15.625
uncertainty_ns = [0.05, 0.23]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.23]

# port budgets by interface, functional mode

[[timing.port]]
name = ["enq_*"]
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["deq_req_*"]
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = ["deq_rsp_*"]
modes = ["func"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["free_*"]
modes = ["func"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["event_*"]
modes = ["func"]
output_ns = [0.0, 3.1]

[[timing.port]]
name = ["s_axi_*"]
modes = ["func"]
input_ns = [0.0, 7.8]
output_ns = [0.0, 7.8]

# scan shift: half the shift period on every port

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# drive and load on every port in every mode

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# sustained throughput: one copy enqueued and one descriptor dequeued every cycle

[[goal]]
figure = "bench_enqueued_per_cycle"
min = 1.0

[[goal]]
figure = "bench_dequeued_per_cycle"
min = 1.0

# outline fixed at RTL freeze: 62% utilization with spares, 2:1 core
# (core 3,419.04 x 1,708.56 um, die 3,439.20 x 1,731.24 um)

[[goal]]
figure = "die_area_um2"
max = 5954081
