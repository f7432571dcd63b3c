module iowa_sram_1p512x32 (
  input  logic        clk,
  input  logic        read,
  input  logic        write,
  input  logic [8:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic [31:0] macro_data;

  // each BIST input shares its functional twin's net: the macro ignores it
  // while BIST_EN is low, and the twins' pins alternate at 0.51 um, where a
  // tie net between two signal pins left the router knots it could not open
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(read | write),
    .A_WEN(write),
    .A_REN(read),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(macro_data),
    .A_BM({32{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(address),
    .A_BIST_DIN(write_data),
    .A_BIST_BM({32{1'b1}})
  );

  // capture register beside the macro
  // the macro holds its output until its next read, so the capture register
  // loads every cycle and no enable mux slows the pin's short path
  always_ff @(posedge clk) begin
    read_data <= macro_data;
  end

endmodule
