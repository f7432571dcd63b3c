`timescale 1ns/1ps

`ifndef IOWA_CORE_RESET_EDGES
`define IOWA_CORE_RESET_EDGES 2
`endif

module iowa_mqm_xcheck_tb;

  localparam int QUEUE_WIDTH = 8;
  localparam int CORE_RESET_EDGES = `IOWA_CORE_RESET_EDGES;

  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  logic enq_valid;
  logic enq_ready;
  logic [63:0] enq_data;
  logic free_valid;
  logic free_ready;
  logic [10:0] free_handle;
  logic event_valid;
  logic [QUEUE_WIDTH-1:0] event_queue;
  logic deq_req_valid;
  logic deq_req_ready;
  logic [QUEUE_WIDTH-1:0] deq_req_queue;
  logic deq_rsp_valid;
  logic [QUEUE_WIDTH-1:0] deq_rsp_queue;
  logic deq_rsp_last;
  logic deq_rsp_empty;
  logic [47:0] deq_rsp_data;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  iowa_mqm dut (.*);

  real period_ns;
  int cycle;
  int errors;
  int responses;
  bit armed;

  initial begin
    period_ns = 7.8125;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // every control output is judged at each falling edge once the first reset has acted
  always @(negedge clk) begin
    cycle++;
    if (deq_rsp_valid === 1'b1)
      responses++;
    if (armed) begin
      if ($isunknown({enq_ready, deq_req_ready, free_valid, event_valid, deq_rsp_valid, deq_rsp_last, deq_rsp_empty}))
        report($sformatf("core control output unknown: enq_ready %b deq_req_ready %b free_valid %b event_valid %b deq_rsp_valid %b deq_rsp_last %b deq_rsp_empty %b",
                         enq_ready, deq_req_ready, free_valid, event_valid, deq_rsp_valid, deq_rsp_last, deq_rsp_empty));
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, s_axi_bresp, s_axi_rresp}))
        report($sformatf("register port control output unknown: awready %b wready %b bvalid %b arready %b rvalid %b bresp %b rresp %b",
                         s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid, s_axi_bresp, s_axi_rresp));
      if ($isunknown(scan_out))
        report($sformatf("scan_out unknown: %b", scan_out));
    end
  end

  function automatic void report(string text);
    errors++;
    if (errors <= 20)
      $display("XCHECK ERROR cycle %0d: %s", cycle, text);
  endfunction

  task automatic axi_write(int addr, int unsigned data);
    bit address_taken;
    bit data_taken;
    int start;
    @(negedge clk);
    while (axi_clk !== 1'b1)
      @(negedge clk);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = addr[15:0];
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    address_taken = 0;
    data_taken = 0;
    start = cycle;
    forever begin
      if (s_axi_awready === 1'b1 && s_axi_awvalid)
        address_taken = 1;
      if (s_axi_wready === 1'b1 && s_axi_wvalid)
        data_taken = 1;
      if (s_axi_bvalid === 1'b1 && address_taken && data_taken)
        break;
      repeat (2) @(negedge clk);
      if (address_taken)
        s_axi_awvalid = 1'b0;
      if (data_taken)
        s_axi_wvalid = 1'b0;
      if (cycle - start > 200) begin
        report($sformatf("no write response for 0x%04h", addr));
        break;
      end
    end
    repeat (2) @(negedge clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(int addr);
    int start;
    @(negedge clk);
    while (axi_clk !== 1'b1)
      @(negedge clk);
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr[15:0];
    s_axi_rready = 1'b1;
    start = cycle;
    while (!(s_axi_arready === 1'b1)) begin
      repeat (2) @(negedge clk);
      if (cycle - start > 200)
        break;
    end
    repeat (2) @(negedge clk);
    s_axi_arvalid = 1'b0;
    while (!(s_axi_rvalid === 1'b1)) begin
      repeat (2) @(negedge clk);
      if (cycle - start > 200) begin
        report($sformatf("no read response for 0x%04h", addr));
        break;
      end
    end
    repeat (2) @(negedge clk);
    s_axi_rready = 1'b0;
  endtask

  task automatic wait_ready();
    int start;
    start = cycle;
    while (!(deq_req_ready === 1'b1) && cycle - start < 1500)
      @(negedge clk);
    if (!(deq_req_ready === 1'b1))
      report("deq_req_ready never rose after reset");
  endtask

  task automatic send(bit [63:0] data);
    int start;
    @(negedge clk);
    enq_valid = 1'b1;
    enq_data = data;
    start = cycle;
    @(negedge clk);
    while (!(enq_ready === 1'b1) && cycle - start < 200)
      @(negedge clk);
    enq_valid = 1'b0;
    enq_data = {$urandom, $urandom};
  endtask

  task automatic request(int queue);
    @(negedge clk);
    deq_req_valid = 1'b1;
    deq_req_queue = queue[QUEUE_WIDTH-1:0];
    @(negedge clk);
    deq_req_valid = 1'b0;
  endtask

  initial begin
    cycle = 0;
    errors = 0;
    responses = 0;
    armed = 0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    enq_valid = 1'b0;
    enq_data = '0;
    free_ready = 1'b1;
    deq_req_valid = 1'b0;
    deq_req_queue = '0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;

    // both resets at their minimum length from an unknown state
    repeat (CORE_RESET_EDGES + 2) @(negedge clk);
    armed = 1;
    repeat (6 - CORE_RESET_EDGES) @(negedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_ready();

    axi_write('h0004, 1);
    axi_write('h4000, 'h00400106);
    axi_read('h0000);
    for (int i = 0; i < 6; i++)
      send({1'b0, 1'b0, 3'd1, 16'h0, 10'(3 * i), 1'b0, 4'd0, 3'd0, 14'd64, 11'(i)});
    send({1'b0, 1'b0, 3'd2, 16'h0, 10'd0, 1'b1, 4'd0, 3'd2, 14'd128, 11'd100});
    repeat (12) @(negedge clk);
    for (int i = 0; i < 6; i++)
      request(3 * i);
    request(8 + 2);
    request(16 + 2);
    request(64 + 2);
    request(200);
    repeat (40) @(negedge clk);
    axi_read('h0014);
    axi_read('h2000 + 4 * 10);

    // axi_rst_n alone, then rst_n alone, each at its minimum length
    @(negedge clk);
    while (axi_clk !== 1'b1)
      @(negedge clk);
    axi_rst_n = 1'b0;
    repeat (8) @(negedge clk);
    axi_rst_n = 1'b1;
    repeat (20) @(negedge clk);
    axi_read('h0008);
    rst_n = 1'b0;
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    wait_ready();
    axi_write('h0004, 1);
    send({1'b0, 1'b0, 3'd1, 16'h0, 10'd7, 1'b0, 4'd0, 3'd0, 14'd64, 11'd5});
    repeat (12) @(negedge clk);
    request(7);
    repeat (20) @(negedge clk);

    if (responses < 11)
      report($sformatf("only %0d responses seen, expected 11", responses));
    $display("cycles %0d, responses %0d", cycle, responses);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d unknown or missing outputs", errors);
    $finish;
  end

endmodule
