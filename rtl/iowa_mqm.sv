module iowa_mqm #(
  parameter int NUM_QUEUES = 256,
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

endmodule
