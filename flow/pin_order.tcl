# south edge, west to east; the buffer manager's group first, then the scheduler's
# bus bits go lowest first
set pin_order(south) {
  buffer_manager {
    enq_valid enq_ready enq_data
    free_valid free_ready free_handle
  }
  scheduler {
    event_valid event_queue
    deq_req_valid deq_req_ready deq_req_queue
    deq_rsp_valid deq_rsp_queue deq_rsp_last deq_rsp_empty deq_rsp_data
  }
}

# lower west edge, south to north
set pin_order(west) {
  scan {
    scan_en test_mode scan_in scan_out
  }
  clocks_and_resets {
    rst_n clk axi_clk axi_rst_n
  }
  register_port {
    s_axi_awvalid s_axi_awready s_axi_awaddr
    s_axi_wvalid s_axi_wready s_axi_wdata s_axi_wstrb
    s_axi_bvalid s_axi_bready s_axi_bresp
    s_axi_arvalid s_axi_arready s_axi_araddr
    s_axi_rvalid s_axi_rready s_axi_rdata s_axi_rresp
  }
}
