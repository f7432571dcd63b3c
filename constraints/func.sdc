# clocks
# axi_clk is clk divided by two outside the block, with rising edges aligned,
# so the two are timed together as one synchronous pair
create_clock -name clk -period 7.8125 -waveform {0 3.90625} [get_ports clk]
create_clock -name axi_clk -period 15.625 -waveform {0 7.8125} [get_ports axi_clk]
set_clock_uncertainty -setup 0.23 [get_clocks {clk axi_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk axi_clk}]

# test pins
# scan_en and test_mode are held low in functional operation, and synthesis
# and layout set TEST_PINS_FREE to leave them free so that the scan shift
# paths get hold repair at the functional clock as well
if {![info exists ::env(TEST_PINS_FREE)]} {
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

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

# enqueue link
set_input_delay {*}$core_clock -max 3.1 [get_ports {enq_valid enq_data*}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {enq_valid enq_data*}]
set_output_delay {*}$core_clock -max 3.1 [get_ports enq_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports enq_ready]

# handle return
set_output_delay {*}$core_clock -max 3.1 [get_ports {free_valid free_handle*}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {free_valid free_handle*}]
set_input_delay {*}$core_clock -max 3.1 [get_ports free_ready]
set_input_delay {*}$core_clock -min 0.0 [get_ports free_ready]

# queue events
set_output_delay {*}$core_clock -max 3.1 [get_ports {event_valid event_queue*}]
set_output_delay {*}$core_clock -min 0.0 [get_ports {event_valid event_queue*}]

# dequeue requests
set_input_delay {*}$core_clock -max 3.5 [get_ports {deq_req_valid deq_req_queue*}]
set_input_delay {*}$core_clock -min 0.0 [get_ports {deq_req_valid deq_req_queue*}]
set_output_delay {*}$core_clock -max 3.5 [get_ports deq_req_ready]
set_output_delay {*}$core_clock -min 0.0 [get_ports deq_req_ready]

# dequeue responses
set_output_delay {*}$core_clock -max 3.9 [get_ports deq_rsp_*]
set_output_delay {*}$core_clock -min 0.0 [get_ports deq_rsp_*]

# register port
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$register_clock -max 7.8 $axi_inputs
set_input_delay {*}$register_clock -min 0.0 $axi_inputs
set_output_delay {*}$register_clock -max 7.8 $axi_outputs
set_output_delay {*}$register_clock -min 0.0 $axi_outputs

# scan chains
# no functional logic uses the chain ends, and half the core period keeps each
# near its pin
set core_chain_inputs {}
set core_chain_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_chain_inputs "scan_in\[$chain\]"
  lappend core_chain_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_clock -max 3.9 [get_ports $core_chain_inputs]
set_input_delay {*}$core_clock -min 0.0 [get_ports $core_chain_inputs]
set_output_delay {*}$core_clock -max 3.9 [get_ports $core_chain_outputs]
set_output_delay {*}$core_clock -min 0.0 [get_ports $core_chain_outputs]
set_input_delay {*}$register_clock -max 3.9 [get_ports {scan_in[15]}]
set_input_delay {*}$register_clock -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$register_clock -max 3.9 [get_ports {scan_out[15]}]
set_output_delay {*}$register_clock -min 0.0 [get_ports {scan_out[15]}]

# resets
# rst_n is asynchronous and enters a two-stage synchronizer on clk, and its
# wire to the first stage is bounded to one core period so that the first
# stage sees the pin at the next clk edge
set_max_delay 7.8 -ignore_clock_latency -from [get_ports rst_n]
# no hold check applies to an asynchronous pin, because the synchronizer
# resolves any edge that falls inside its window
set_false_path -hold -from [get_ports rst_n]
# axi_rst_n is asynchronous and enters a two-stage synchronizer on axi_clk,
# and its wire to the first stage is bounded to one core period, well inside
# an axi_clk cycle, so that the first stage sees the pin at the next axi_clk
# edge
set_max_delay 7.8 -ignore_clock_latency -from [get_ports axi_rst_n]
# no hold check applies to an asynchronous pin, because the synchronizer
# resolves any edge that falls inside its window
set_false_path -hold -from [get_ports axi_rst_n]
