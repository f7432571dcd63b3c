`timescale 1ns/1ps

module iowa_mqm_scan_tb;

  localparam int QUEUE_WIDTH = 8;
  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 40.0;
  localparam int LEAD = 8;
  localparam int BODY = 64;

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

  int length [CHAINS];
  bit inverted [CHAINS];
  string clock_name [CHAINS];
  bit stream [CHAINS][];
  int checked [CHAINS];
  int wrong [CHAINS];
  int first_wrong [CHAINS];
  logic first_read [CHAINS];
  int marker [CHAINS];
  logic previous [CHAINS];

  // each chain gets its own data, so that a chain fed from the wrong scan input fails
  function automatic void make_stream(int chain, int shifts);
    bit [31:0] state;
    state = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
    stream[chain] = new[shifts + 1];
    for (int shift = 1; shift <= shifts; shift++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      if (shift <= LEAD)
        stream[chain][shift] = 1'b0;
      else if (shift == LEAD + 1)
        stream[chain][shift] = 1'b1;
      else if (shift == LEAD + 2)
        stream[chain][shift] = 1'b0;
      else
        stream[chain][shift] = state[31];
    end
  endfunction

  // after shift k a chain of n flops shows the bit that went in with shift k - n + 1
  task automatic observe(int chain, int shift);
    logic value;
    logic expected;
    value = scan_out[chain];
    if (marker[chain] == 0 && shift > 1 && previous[chain] === inverted[chain] && value === !inverted[chain])
      marker[chain] = shift - LEAD;
    previous[chain] = value;
    if (length[chain] == 0 || shift < length[chain])
      return;
    expected = stream[chain][shift - length[chain] + 1] ^ inverted[chain];
    checked[chain]++;
    if (value !== expected) begin
      if (wrong[chain] == 0) begin
        first_wrong[chain] = shift;
        first_read[chain] = value;
      end
      wrong[chain]++;
    end
  endtask

  initial begin
    int longest;
    int traced;
    int scan_flops;
    int shifts;
    int failed;
    string verdict;

    // shift mode with both resets released at their pins
    scan_en = 1'b1;
    test_mode = 1'b1;
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    scan_in = '0;
    clk = 1'b0;
    axi_clk = 1'b0;
    enq_valid = 1'b0;
    enq_data = '0;
    free_ready = 1'b0;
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

    // chain lengths, polarity and clocks traced from the netlist
    longest = 0;
    traced = 0;
    failed = 0;
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $display("SCAN FAIL: no traced chains given");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), length[chain]))
        length[chain] = 0;
      if (!$value$plusargs($sformatf("chain%0d_inverted=%%d", chain), inverted[chain]))
        inverted[chain] = 1'b0;
      if (!$value$plusargs($sformatf("chain%0d_clock=%%s", chain), clock_name[chain]))
        clock_name[chain] = "?";
      longest = length[chain] > longest ? length[chain] : longest;
      traced += length[chain];
    end
    if (longest == 0)
      longest = scan_flops;
    shifts = longest + LEAD + 2 + BODY;
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_stream(chain, shifts);
      checked[chain] = 0;
      wrong[chain] = 0;
      marker[chain] = 0;
      previous[chain] = 1'bx;
    end

    // inputs change at the falling edge and outputs are read a quarter period after the rising edge
    #(PERIOD_NS / 2.0);
    for (int shift = 1; shift <= shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream[chain][shift];
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      axi_clk = 1'b1;
      #(PERIOD_NS / 4.0);
      for (int chain = 0; chain < CHAINS; chain++)
        observe(chain, shift);
      #(PERIOD_NS / 4.0);
      clk = 1'b0;
      axi_clk = 1'b0;
    end

    // one line a chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      string marker_text;
      marker_text = marker[chain] > 0 ? $sformatf("marker after %0d shifts", marker[chain]) : "no marker seen";
      if (length[chain] == 0)
        verdict = "FAIL, no traced length";
      else if (wrong[chain] > 0)
        verdict = $sformatf("FAIL, %0d of %0d bits wrong, the first at shift %0d read %b", wrong[chain], checked[chain],
                            first_wrong[chain], first_read[chain]);
      else if (marker[chain] != length[chain])
        verdict = "FAIL, marker out of place";
      else
        verdict = "pass";
      if (verdict != "pass")
        failed++;
      $display("chain %0d on %s: %0d flops traced%s, %s, %0d bits checked, %s", chain, clock_name[chain], length[chain],
               inverted[chain] ? " (inverting)" : "", marker_text, checked[chain], verdict);
    end

    if (failed == 0 && traced == scan_flops)
      $display("SCAN PASS: %0d chains, %0d scan flops, %0d shifts", CHAINS, scan_flops, shifts);
    else
      $display("SCAN FAIL: %0d of %0d chains failed, %0d of %0d scan flops on traced chains", failed, CHAINS, traced,
               scan_flops);
    $finish;
  end

endmodule
