module iowa_reset_sync (
  input  logic clk,
  input  logic reset_n_pin,
  input  logic test_mode,
  output logic reset_n
);

  logic [1:0] stages;

  // assertion and release both wait for two edges, so every flop and
  // every SRAM input behind this reset changes only at a clock edge
  always_ff @(posedge clk) begin
    stages <= {stages[0], reset_n_pin};
  end

  // the tester drives the reset directly in test mode
  assign reset_n = test_mode ? reset_n_pin : stages[1];

endmodule
