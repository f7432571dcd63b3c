module iowa_mqm #(
  parameter int NUM_QUEUES = 144,
  localparam int QUEUE_WIDTH = $clog2(NUM_QUEUES)
) (
  // clocks and resets
  input  logic                   clk,
  input  logic                   axi_clk,
  input  logic                   rst_n,
  input  logic                   axi_rst_n,

  // stored-packet descriptors from the buffer manager
  input  logic                   enq_valid,
  output logic                   enq_ready,
  input  logic [63:0]            enq_data,

  // handles returned to the buffer manager
  output logic                   free_valid,
  input  logic                   free_ready,
  output logic [10:0]            free_handle,

  // non-empty events to the scheduler
  output logic                   event_valid,
  output logic [QUEUE_WIDTH-1:0] event_queue,

  // dequeue requests from the scheduler
  input  logic                   deq_req_valid,
  output logic                   deq_req_ready,
  input  logic [QUEUE_WIDTH-1:0] deq_req_queue,

  // dequeued descriptors to the scheduler
  output logic                   deq_rsp_valid,
  output logic [QUEUE_WIDTH-1:0] deq_rsp_queue,
  output logic                   deq_rsp_last,
  output logic                   deq_rsp_empty,
  output logic [47:0]            deq_rsp_data,

  // register port
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  input  logic [15:0]            s_axi_awaddr,
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  output logic [1:0]             s_axi_bresp,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  input  logic [15:0]            s_axi_araddr,
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,

  // scan
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [15:0]            scan_in,
  output logic [15:0]            scan_out
);

  import iowa_pkg::*;

  localparam int SELECT_WIDTH = 16 + (NUM_QUEUES + 15) / 16;

  // resets
  logic core_reset_n;
  logic axi_reset_n;

  iowa_reset_sync u_core_reset (
    .clk(clk),
    .reset_n_pin(rst_n),
    .test_mode(test_mode),
    .reset_n(core_reset_n)
  );

  iowa_reset_sync u_axi_reset (
    .clk(axi_clk),
    .reset_n_pin(axi_rst_n),
    .test_mode(test_mode),
    .reset_n(axi_reset_n)
  );

  // enqueue input
  logic        entry_valid;
  logic [63:0] entry_data;
  logic        entry_take;
  logic        enq_accepted;
  logic        enqueue_credit;
  logic        init_done;
  logic        enq_enable;

  iowa_enqueue_input u_enqueue_input (
    .clk(clk),
    .reset_n(core_reset_n),
    .enq_valid(enq_valid),
    .enq_ready(enq_ready),
    .enq_data(enq_data),
    .enqueue_credit(enqueue_credit),
    .init_done(init_done),
    .enq_enable(enq_enable),
    .entry_valid(entry_valid),
    .entry_data(entry_data),
    .entry_take(entry_take),
    .enq_accepted(enq_accepted)
  );

  // replicator
  logic                   group_request;
  logic                   group_write;
  logic [9:0]             group_index;
  logic [31:0]            group_write_data;
  logic [31:0]            group_read_data;
  logic                   copy_valid;
  logic                   copy_ready;
  logic [QUEUE_WIDTH-1:0] copy_queue;
  logic [DESC_WIDTH-1:0]  copy_descriptor;
  logic                   copy_no_drop;
  logic                   copy_first;
  logic                   copy_last;
  logic                   copy_discard;
  logic                   discard_event;
  logic                   bad_queue_event;

  iowa_replicator #(
    .NUM_QUEUES(NUM_QUEUES)
  ) u_replicator (
    .clk(clk),
    .reset_n(core_reset_n),
    .entry_valid(entry_valid),
    .entry_data(entry_data),
    .entry_take(entry_take),
    .group_request(group_request),
    .group_write(group_write),
    .group_index(group_index),
    .group_write_data(group_write_data),
    .group_read_data(group_read_data),
    .copy_valid(copy_valid),
    .copy_ready(copy_ready),
    .copy_queue(copy_queue),
    .copy_descriptor(copy_descriptor),
    .copy_no_drop(copy_no_drop),
    .copy_first(copy_first),
    .copy_last(copy_last),
    .copy_discard(copy_discard),
    .discard_event(discard_event),
    .bad_queue_event(bad_queue_event)
  );

  // queue manager
  logic [11:0]                 free_slots;
  logic                        profile_write;
  logic [SELECT_WIDTH-1:0]     profile_select;
  logic [2:0]                  profile_value;
  logic                        state_read;
  logic [QUEUE_WIDTH-1:0]      state_queue;
  logic [2:0]                  state_profile;
  logic [COUNT_WIDTH-1:0]      state_count;
  logic [BYTES_WIDTH-1:0]      state_bytes;
  logic [8*COUNT_WIDTH-1:0]    desc_limit;
  logic [8*BYTES_WIDTH-1:0]    byte_limit;
  logic                        copy_admitted;
  logic                        copy_dropped;
  logic                        response_descriptor;
  logic                        response_empty;
  logic                        bad_request;

  iowa_queue_manager #(
    .NUM_QUEUES(NUM_QUEUES)
  ) u_queue_manager (
    .clk(clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .copy_valid(copy_valid),
    .copy_ready(copy_ready),
    .copy_queue(copy_queue),
    .copy_descriptor(copy_descriptor),
    .copy_no_drop(copy_no_drop),
    .copy_first(copy_first),
    .copy_last(copy_last),
    .copy_discard(copy_discard),
    .deq_req_valid(deq_req_valid),
    .deq_req_ready(deq_req_ready),
    .deq_req_queue(deq_req_queue),
    .deq_rsp_valid(deq_rsp_valid),
    .deq_rsp_queue(deq_rsp_queue),
    .deq_rsp_last(deq_rsp_last),
    .deq_rsp_empty(deq_rsp_empty),
    .deq_rsp_data(deq_rsp_data),
    .event_valid(event_valid),
    .event_queue(event_queue),
    .free_valid(free_valid),
    .free_ready(free_ready),
    .free_handle(free_handle),
    .enqueue_credit(enqueue_credit),
    .init_done(init_done),
    .free_slots(free_slots),
    .profile_write(profile_write),
    .profile_select(profile_select),
    .profile_value(profile_value),
    .state_read(state_read),
    .state_queue(state_queue),
    .state_profile(state_profile),
    .state_count(state_count),
    .state_bytes(state_bytes),
    .desc_limit(desc_limit),
    .byte_limit(byte_limit),
    .copy_admitted(copy_admitted),
    .copy_dropped(copy_dropped),
    .response_descriptor(response_descriptor),
    .response_empty(response_empty),
    .bad_request(bad_request)
  );

  // register file
  logic        core_running;
  logic        write_request;
  logic [13:0] write_address;
  logic [31:0] write_data;
  logic        write_active;
  logic        write_done;
  logic        write_error;
  logic        read_request;
  logic [13:0] read_address;
  logic        read_active;
  logic        read_done;
  logic        read_error;
  logic [31:0] read_data;

  iowa_register_file #(
    .NUM_QUEUES(NUM_QUEUES)
  ) u_register_file (
    .clk(clk),
    .reset_n(core_reset_n),
    .core_running(core_running),
    .write_request(write_request),
    .write_address(write_address),
    .write_data(write_data),
    .write_active(write_active),
    .write_done(write_done),
    .write_error(write_error),
    .read_request(read_request),
    .read_address(read_address),
    .read_active(read_active),
    .read_done(read_done),
    .read_error(read_error),
    .read_data(read_data),
    .enq_enable(enq_enable),
    .init_done(init_done),
    .free_slots(free_slots),
    .enq_accepted(enq_accepted),
    .copy_admitted(copy_admitted),
    .copy_dropped(copy_dropped),
    .discard_event(discard_event),
    .response_descriptor(response_descriptor),
    .response_empty(response_empty),
    .free_taken(free_valid & free_ready),
    .bad_queue_event(bad_queue_event),
    .bad_request(bad_request),
    .desc_limit(desc_limit),
    .byte_limit(byte_limit),
    .profile_write(profile_write),
    .profile_select(profile_select),
    .profile_value(profile_value),
    .state_read(state_read),
    .state_queue(state_queue),
    .state_profile(state_profile),
    .state_count(state_count),
    .state_bytes(state_bytes),
    .group_request(group_request),
    .group_write(group_write),
    .group_index(group_index),
    .group_write_data(group_write_data),
    .group_read_data(group_read_data)
  );

  // AXI4-Lite slave on axi_clk
  iowa_axi_slave u_axi_slave (
    .axi_clk(axi_clk),
    .reset_n(axi_reset_n),
    .core_running(core_running),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .write_request(write_request),
    .write_address(write_address),
    .write_data(write_data),
    .write_active(write_active),
    .write_done(write_done),
    .write_error(write_error),
    .read_request(read_request),
    .read_address(read_address),
    .read_active(read_active),
    .read_done(read_done),
    .read_error(read_error),
    .read_data(read_data)
  );

  // scan_in is read once the chains are stitched after placement
  assign scan_out = '0;

endmodule
