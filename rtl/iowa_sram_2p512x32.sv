module iowa_sram_2p512x32 (
  input  logic        clk,
  input  logic        a_read,
  input  logic        a_write,
  input  logic [8:0]  a_address,
  input  logic [31:0] a_write_data,
  output logic [31:0] a_read_data,
  input  logic        b_read,
  input  logic        b_write,
  input  logic [8:0]  b_address,
  input  logic [31:0] b_write_data,
  output logic [31:0] b_read_data
);

  logic [31:0] a_macro_data;
  logic [31:0] b_macro_data;

  // each BIST input shares its functional twin's net: the macro ignores it
  // while BIST_EN is low, and the twins' pins alternate at 0.51 um, where a
  // tie net between two signal pins left the router knots it could not open
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(a_read | a_write),
    .A_WEN(a_write),
    .A_REN(a_read),
    .A_ADDR(a_address),
    .A_DIN(a_write_data),
    .A_DLY(1'b1),
    .A_DOUT(a_macro_data),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(a_address),
    .A_BIST_DIN(a_write_data),
    .A_BIST_BM({32{1'b1}}),
    .B_CLK(clk),
    .B_MEN(b_read | b_write),
    .B_WEN(b_write),
    .B_REN(b_read),
    .B_ADDR(b_address),
    .B_DIN(b_write_data),
    .B_DLY(1'b1),
    .B_DOUT(b_macro_data),
    .B_BM({32{1'b1}}),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(b_address),
    .B_BIST_DIN(b_write_data),
    .B_BIST_BM({32{1'b1}})
  );

  // capture registers beside the macro
  // the macro holds its outputs until its next read, so the capture registers
  // load every cycle and no enable mux slows the pin's short path
  always_ff @(posedge clk) begin
    a_read_data <= a_macro_data;
    b_read_data <= b_macro_data;
  end

endmodule
