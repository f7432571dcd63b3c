# clocks
# the tester shifts every chain at 25 MHz on both clock pins
create_clock -name clk -period 40 -waveform {0 20} [get_ports clk]
create_clock -name axi_clk -period 40 -waveform {0 20} [get_ports axi_clk]
set_clock_uncertainty -setup 0.23 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk axi_clk}]

# test pins
# every scan flop takes its scan input, every clock gate is open and both
# resets come from their pins
set_case_analysis 1 [get_ports {scan_en test_mode}]

# every port
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_inputs]
set_load 0.010 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the library's fanout limit, which sign-off also holds on clock nets
set_max_fanout 8 [current_design]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival axi_clk]

# tester ports
# chain 15 and the register port are on axi_clk and every other port is on
# clk, each driven and sampled by the tester at half the shift period
set register_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready axi_rst_n scan_in[15]}]
set register_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp* scan_out[15]}]
set core_inputs {rst_n enq_valid enq_data* free_ready deq_req_valid deq_req_queue*}
set core_outputs {enq_ready free_valid free_handle* event_valid event_queue* deq_req_ready deq_rsp_*}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max 20 [get_ports $core_inputs]
set_input_delay {*}$core_clock -min 0.0 [get_ports $core_inputs]
set_output_delay {*}$core_clock -max 20 [get_ports $core_outputs]
set_output_delay {*}$core_clock -min 0.0 [get_ports $core_outputs]
set_input_delay {*}$register_clock -max 20 $register_inputs
set_input_delay {*}$register_clock -min 0.0 $register_inputs
set_output_delay {*}$register_clock -max 20 $register_outputs
set_output_delay {*}$register_clock -min 0.0 $register_outputs
