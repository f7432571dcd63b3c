module iowa_queue_decode #(
  parameter int NUM_QUEUES = 144,
  localparam int QUEUE_WIDTH = $clog2(NUM_QUEUES),
  localparam int SELECT_WIDTH = 16 + (NUM_QUEUES + 15) / 16
) (
  input  logic [QUEUE_WIDTH-1:0]  queue,
  output logic [SELECT_WIDTH-1:0] select
);

  // low four bits one-hot, then the upper bits one-hot
  for (genvar low = 0; low < 16; low++) begin : g_low
    assign select[low] = queue[3:0] == 4'(low);
  end

  for (genvar high = 0; high < SELECT_WIDTH - 16; high++) begin : g_high
    assign select[16 + high] = queue[QUEUE_WIDTH-1:4] == (QUEUE_WIDTH - 4)'(high);
  end

endmodule
