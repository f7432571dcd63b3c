module iowa_allocator
  import iowa_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // slot for the copy in AD
  input  logic                    take,
  output logic                    available,
  output logic [SLOT_WIDTH-1:0]   slot,

  // slot released after its descriptor read
  input  logic                    release_valid,
  input  logic [SLOT_WIDTH-1:0]   release_slot,

  // link memory port A, free-list push
  input  logic [3:0]              write_busy,
  output logic                    push_valid,
  output logic [SLOT_WIDTH-1:0]   push_slot,
  output logic [SLOT_WIDTH-1:0]   push_data,

  // link memory port B, free-list pop
  input  logic [3:0]              read_busy,
  output logic                    pop_valid,
  output logic [SLOT_WIDTH-1:0]   pop_slot,
  input  logic [4*SLOT_WIDTH-1:0] link_data,

  output logic [11:0]             free_slots
);

  localparam int RECYCLE_DEPTH = 8;
  localparam int POPPED_DEPTH = 4;

  // recycle FIFO: takes at the head, drains to the lists from the tail
  logic [SLOT_WIDTH-1:0] recycle_slot [RECYCLE_DEPTH];
  logic [2:0]            recycle_head;
  logic [3:0]            recycle_count;
  logic [2:0]            recycle_tail;
  logic [2:0]            recycle_last;
  logic [2:0]            recycle_write;
  logic                  recycle_take;
  logic                  drain;

  // popped-slot buffer
  logic [SLOT_WIDTH-1:0] popped_slot [POPPED_DEPTH];
  logic [1:0]            popped_head;
  logic [2:0]            popped_count;
  logic                  popped_take;

  // never-used slots
  logic [11:0]           fresh_next;
  logic                  fresh_take;

  // two free lists linked through the link memory
  logic [SLOT_WIDTH-1:0] list_head [2];
  logic [11:0]           list_count [2];
  logic                  list_busy [2];
  logic                  list_capture [2];
  logic [1:0]            list_bank [2];
  logic [SLOT_WIDTH-1:0] list_head_now [2];
  logic                  pop_select;
  logic                  push_select;
  logic                  pop_want;
  logic                  pop_list;
  logic                  pop_found;
  logic                  push_want;
  logic                  push_list;
  logic                  push_found;

  logic [11:0]           free_count;

  assign recycle_tail = recycle_head + recycle_count[2:0];
  assign recycle_last = recycle_tail - 1'b1;

  for (genvar list = 0; list < 2; list++) begin : g_list_head
    assign list_head_now[list] = list_capture[list] ? link_data[SLOT_WIDTH*list_bank[list] +: SLOT_WIDTH] : list_head[list];
  end

  // slot choice: recycle FIFO, popped buffer, fresh count
  assign available = recycle_count != '0 || popped_count != '0 || fresh_next != 12'(NUM_SLOTS);
  always_comb begin
    if (recycle_count != '0) begin
      slot = recycle_slot[recycle_head];
    end else if (popped_count != '0) begin
      slot = popped_slot[popped_head];
    end else begin
      slot = fresh_next[SLOT_WIDTH-1:0];
    end
  end
  assign recycle_take = take && recycle_count != '0;
  assign popped_take = take && recycle_count == '0 && popped_count != '0;
  assign fresh_take = take && recycle_count == '0 && popped_count == '0;

  // pops refill the buffer only while the recycle FIFO runs low, and pushes
  // drain it only while it runs high, so a list is never pushed and popped at once
  assign pop_want = popped_count < 3'(POPPED_DEPTH) && recycle_count < 4'd2;
  always_comb begin
    pop_list = pop_select;
    pop_found = 1'b0;
    if (!list_busy[pop_select] && list_count[pop_select] != '0) begin
      pop_found = 1'b1;
    end else if (!list_busy[!pop_select] && list_count[!pop_select] != '0) begin
      pop_list = !pop_select;
      pop_found = 1'b1;
    end
  end
  assign pop_slot = list_head_now[pop_list];
  assign pop_valid = pop_want && pop_found && !read_busy[pop_slot[1:0]];

  assign push_want = recycle_count >= 4'd4;
  always_comb begin
    push_list = push_select;
    push_found = 1'b0;
    if (!list_busy[push_select]) begin
      push_found = 1'b1;
    end else if (!list_busy[!push_select]) begin
      push_list = !push_select;
      push_found = 1'b1;
    end
  end
  assign push_slot = recycle_slot[recycle_last];
  assign push_data = list_head_now[push_list];
  assign drain = push_want && push_found && !write_busy[push_slot[1:0]];
  assign push_valid = drain;

  assign recycle_write = drain ? recycle_last : recycle_tail;

  // recycle FIFO
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recycle_head <= '0;
      recycle_count <= '0;
    end else begin
      recycle_head <= recycle_head + 3'(recycle_take);
      recycle_count <= recycle_count + 4'(release_valid) - 4'(recycle_take) - 4'(drain);
    end
  end

  always_ff @(posedge clk) begin
    if (release_valid) begin
      recycle_slot[recycle_write] <= release_slot;
    end
  end

  // popped-slot buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      popped_head <= '0;
      popped_count <= '0;
    end else begin
      popped_head <= popped_head + 2'(popped_take);
      popped_count <= popped_count + 3'(pop_valid) - 3'(popped_take);
    end
  end

  always_ff @(posedge clk) begin
    if (pop_valid) begin
      popped_slot[popped_head + popped_count[1:0]] <= pop_slot;
    end
  end

  // fresh slots counted up from reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fresh_next <= '0;
    end else if (fresh_take) begin
      fresh_next <= fresh_next + 1'b1;
    end
  end

  // free lists: a popped list learns its next head two cycles later from the capture register
  for (genvar list = 0; list < 2; list++) begin : g_list
    logic popped_here;
    logic pushed_here;

    assign popped_here = pop_valid && pop_list == 1'(list);
    assign pushed_here = drain && push_list == 1'(list);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        list_count[list] <= '0;
        list_busy[list] <= 1'b0;
        list_capture[list] <= 1'b0;
        list_bank[list] <= '0;
      end else begin
        list_count[list] <= list_count[list] + 12'(pushed_here) - 12'(popped_here);
        list_busy[list] <= popped_here;
        list_capture[list] <= list_busy[list];
        if (popped_here) begin
          list_bank[list] <= pop_slot[1:0];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (pushed_here) begin
        list_head[list] <= push_slot;
      end else if (list_capture[list]) begin
        list_head[list] <= list_head_now[list];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pop_select <= 1'b0;
      push_select <= 1'b0;
    end else begin
      if (pop_valid) begin
        pop_select <= !pop_list;
      end
      if (drain) begin
        push_select <= !push_list;
      end
    end
  end

  // STATUS.FREE_SLOTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_count <= 12'(NUM_SLOTS);
    end else begin
      free_count <= free_count + 12'(release_valid) - 12'(take);
    end
  end
  assign free_slots = free_count;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) recycle_count <= 4'(RECYCLE_DEPTH));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(recycle_count == 4'(RECYCLE_DEPTH) && release_valid && !recycle_take && !drain));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(pop_valid && push_valid));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) take |-> available);

endmodule
