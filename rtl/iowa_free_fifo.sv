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
  logic [HANDLE_WIDTH-1:0] written [DEPTH+1];
  logic [4:0]              count;
  logic                    pop;
  logic [4:0]              close_position;
  logic [4:0]              single_position;
  logic [4:0]              count_position;
  logic [4:0]              count_pushed;
  logic [4:0]              count_popped;
  logic [4:0]              count_next;

  // pushes are placed as if nothing left, and a pop then shifts every entry
  // down by one, so free_ready only steers the last mux of each entry
  assign pop = free_valid && free_ready;
  assign close_position = count;
  assign single_position = close_position + 5'(close_push);
  assign count_position = single_position + 5'(single_push);
  assign count_pushed = count_position + 5'(count_push);
  assign count_popped = count_pushed - 5'd1;
  assign count_next = pop ? count_popped : count_pushed;

  always_comb begin
    for (int index = 0; index <= DEPTH; index++) begin
      if (count_push && 5'(index) == count_position) begin
        written[index] = count_handle;
      end else if (single_push && 5'(index) == single_position) begin
        written[index] = single_handle;
      end else if (close_push && 5'(index) == close_position) begin
        written[index] = close_handle;
      end else if (index < DEPTH) begin
        written[index] = entry[index];
      end else begin
        written[index] = entry[DEPTH-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      free_valid <= 1'b0;
    end else begin
      count <= count_next;
      free_valid <= pop ? count_popped != '0 : count_pushed != '0;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < DEPTH; index++) begin
      if (pop) begin
        entry[index] <= written[index + 1];
      end else begin
        entry[index] <= written[index];
      end
    end
  end

  assign free_handle = entry[0];
  assign used = count;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) count_next <= 5'(DEPTH));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) free_valid == (count != '0));

endmodule
