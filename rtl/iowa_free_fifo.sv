module iowa_free_fifo
  import iowa_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic                    close_push,
  input  logic [HANDLE_WIDTH-1:0] close_handle,
  input  logic                    single_push,
  input  logic [HANDLE_WIDTH-1:0] single_handle,
  input  logic                    count_push,
  input  logic [HANDLE_WIDTH-1:0] count_handle,

  output logic                    free_valid,
  input  logic                    free_ready,
  output logic [HANDLE_WIDTH-1:0] free_handle,

  output logic [4:0]              used
);

  localparam int DEPTH = 16;

  logic [HANDLE_WIDTH-1:0] entry [DEPTH];
  logic [4:0]              count;
  logic                    pop;
  logic [4:0]              kept;
  logic [4:0]              close_position;
  logic [4:0]              single_position;
  logic [4:0]              count_position;
  logic [4:0]              count_next;

  // the head entry drives the port, so free_handle comes straight from a register
  assign pop = free_valid && free_ready;
  assign kept = count - 5'(pop);
  assign close_position = kept;
  assign single_position = close_position + 5'(close_push);
  assign count_position = single_position + 5'(single_push);
  assign count_next = count_position + 5'(count_push);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      free_valid <= 1'b0;
    end else begin
      count <= count_next;
      free_valid <= count_next != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (count_push && 5'(index) == count_position) begin
        entry[index] <= count_handle;
      end else if (single_push && 5'(index) == single_position) begin
        entry[index] <= single_handle;
      end else if (close_push && 5'(index) == close_position) begin
        entry[index] <= close_handle;
      end else if (pop) begin
        entry[index] <= entry[(index + 1) % DEPTH];
      end
    end
  end

  assign free_handle = entry[0];
  assign used = count;

  assert property (@(posedge clk) disable iff (!rst_n) count_next <= 5'(DEPTH));
  assert property (@(posedge clk) disable iff (!rst_n) free_valid == (count != '0));

endmodule
