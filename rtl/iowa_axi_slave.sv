module iowa_axi_slave (
  input  logic        axi_clk,
  input  logic        reset_n,
  input  logic        core_running,

  // register port
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [15:0] s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [15:0] s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,

  // requests to the register file on clk
  output logic        write_request,
  output logic [13:0] write_address,
  output logic [31:0] write_data,
  input  logic        write_active,
  input  logic        write_done,
  input  logic        write_error,
  output logic        read_request,
  output logic [13:0] read_address,
  input  logic        read_active,
  input  logic        read_done,
  input  logic        read_error,
  input  logic [31:0] read_data
);

  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // write channel
  logic       address_held;
  logic       data_held;
  logic       strobe_full;
  logic       write_poisoned;
  logic       address_accept;
  logic       data_accept;

  logic       address_held_next;
  logic       data_held_next;
  logic       write_poisoned_next;
  logic       write_request_next;
  logic       bvalid_next;
  logic [1:0] bresp_next;
  logic       strobe_full_next;

  assign address_accept = s_axi_awvalid & s_axi_awready;
  assign data_accept = s_axi_wvalid & s_axi_wready;
  assign strobe_full_next = data_accept ? (s_axi_wstrb == 4'hF) : strobe_full;

  always_comb begin
    address_held_next = address_held | address_accept;
    data_held_next = data_held | data_accept;
    write_poisoned_next = write_poisoned;
    write_request_next = write_request;
    bvalid_next = s_axi_bvalid;
    bresp_next = s_axi_bresp;

    if (s_axi_bvalid) begin
      if (s_axi_bready) begin
        bvalid_next = 1'b0;
        address_held_next = 1'b0;
        data_held_next = 1'b0;
        write_poisoned_next = 1'b0;
      end
    end else if (write_request) begin
      if (!core_running) begin
        write_request_next = 1'b0;
        bvalid_next = 1'b1;
        bresp_next = SLVERR;
      end else if (write_done) begin
        write_request_next = 1'b0;
        bvalid_next = 1'b1;
        bresp_next = write_error ? SLVERR : OKAY;
      end
    end else begin
      // a write held while the core is in reset is answered, never performed
      if (!core_running & (address_held_next | data_held_next)) begin
        write_poisoned_next = 1'b1;
      end
      if (address_held_next & data_held_next) begin
        if (write_poisoned_next | ~strobe_full_next) begin
          bvalid_next = 1'b1;
          bresp_next = SLVERR;
        end else if (!write_active) begin
          write_request_next = 1'b1;
        end
      end
    end
  end

  always_ff @(posedge axi_clk or negedge reset_n) begin
    if (!reset_n) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      strobe_full <= 1'b0;
      write_poisoned <= 1'b0;
      write_request <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      strobe_full <= strobe_full_next;
      write_poisoned <= write_poisoned_next;
      write_request <= write_request_next;
      s_axi_bvalid <= bvalid_next;
      s_axi_bresp <= bresp_next;
      s_axi_awready <= ~address_held_next & ~write_request_next & ~bvalid_next & core_running;
      s_axi_wready <= ~data_held_next & ~write_request_next & ~bvalid_next & core_running;
    end
  end

  always_ff @(posedge axi_clk or negedge reset_n) begin
    if (!reset_n) begin
      write_address <= '0;
      write_data <= '0;
    end else begin
      if (address_accept) begin
        write_address <= s_axi_awaddr[15:2];
      end
      if (data_accept) begin
        write_data <= s_axi_wdata;
      end
    end
  end

  // read channel
  logic        read_held;
  logic        address_read_accept;
  logic        read_held_next;
  logic        read_request_next;
  logic        rvalid_next;
  logic [1:0]  rresp_next;
  logic [31:0] rdata_next;

  assign address_read_accept = s_axi_arvalid & s_axi_arready;

  always_comb begin
    read_held_next = read_held;
    read_request_next = read_request;
    rvalid_next = s_axi_rvalid;
    rresp_next = s_axi_rresp;
    rdata_next = s_axi_rdata;

    if (s_axi_rvalid) begin
      if (s_axi_rready) begin
        rvalid_next = 1'b0;
      end
    end else if (read_request) begin
      if (!core_running) begin
        read_request_next = 1'b0;
        rvalid_next = 1'b1;
        rresp_next = SLVERR;
        rdata_next = '0;
      end else if (read_done) begin
        read_request_next = 1'b0;
        rvalid_next = 1'b1;
        rresp_next = read_error ? SLVERR : OKAY;
        rdata_next = read_data;
      end
    end else if (address_read_accept | read_held) begin
      read_held_next = 1'b0;
      if (!core_running) begin
        rvalid_next = 1'b1;
        rresp_next = SLVERR;
        rdata_next = '0;
      end else if (read_active) begin
        read_held_next = 1'b1;
      end else begin
        read_request_next = 1'b1;
      end
    end
  end

  always_ff @(posedge axi_clk or negedge reset_n) begin
    if (!reset_n) begin
      read_held <= 1'b0;
      read_request <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
      s_axi_arready <= 1'b0;
    end else begin
      read_held <= read_held_next;
      read_request <= read_request_next;
      s_axi_rvalid <= rvalid_next;
      s_axi_rresp <= rresp_next;
      s_axi_rdata <= rdata_next;
      s_axi_arready <= ~read_held_next & ~read_request_next & ~rvalid_next & core_running;
    end
  end

  always_ff @(posedge axi_clk or negedge reset_n) begin
    if (!reset_n) begin
      read_address <= '0;
    end else if (address_read_accept) begin
      read_address <= s_axi_araddr[15:2];
    end
  end

endmodule
