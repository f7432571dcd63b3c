module iowa_copy_count
  import iowa_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  output logic                    init_done,

  // EW stage of the walk
  input  logic                    enqueue_valid,
  input  logic                    enqueue_admit,
  input  logic                    enqueue_first,
  input  logic                    enqueue_last,
  input  logic                    enqueue_discard,
  input  logic                    enqueue_single,
  input  logic [HANDLE_WIDTH-1:0] enqueue_handle,

  // departures at R+4
  input  logic                    departure_valid,
  input  logic [HANDLE_WIDTH-1:0] departure_handle,
  input  logic                    departure_single,

  // handles to the free FIFO
  output logic                    close_free,
  output logic [HANDLE_WIDTH-1:0] close_free_handle,
  output logic                    single_free,
  output logic [HANDLE_WIDTH-1:0] single_free_handle,
  output logic                    count_free,
  output logic [HANDLE_WIDTH-1:0] count_free_handle,

  output logic [3:0]              queue_full,
  output logic [1:0]              pending
);

  localparam int WRITE_DEPTH = 4;

  // open-packet record
  logic                    record_open;
  logic [HANDLE_WIDTH-1:0] record_handle;
  logic [COPIES_WIDTH-1:0] record_admitted;
  logic [COPIES_WIDTH-1:0] record_departed;
  logic [COPIES_WIDTH-1:0] admitted_now;
  logic [COPIES_WIDTH-1:0] departed_now;
  logic [COPIES_WIDTH-1:0] close_remaining;
  logic                    close_now;
  logic                    close_write;
  (* keep *) logic         departure_in_record;
  logic                    departure_read;

  // departure read pipeline
  logic                    read5_valid;
  logic [HANDLE_WIDTH-1:0] read5_handle;
  logic                    count_valid;
  logic [HANDLE_WIDTH-1:0] count_handle;
  logic [1:0]              count_bank;

  // CD stage
  logic [COPIES_WIDTH-1:0] count_value;
  logic [COPIES_WIDTH-1:0] count_after;
  (* keep *) logic         count_read_zero;

  // zeroing after reset
  logic [8:0]              sweep_address;
  logic                    sweep_active;

  logic [15:0]             read_word [4];
  logic [3:0]              queue_match_found;
  logic [COPIES_WIDTH-1:0] queue_match_value [4];
  logic [3:0]              recent_match_found;
  logic [COPIES_WIDTH-1:0] recent_match_value [4];
  logic [3:0]              older_match_found;
  logic [COPIES_WIDTH-1:0] older_match_value [4];

  // record, with a departure in the close cycle counted in the close
  assign departure_in_record = departure_valid && !departure_single && record_open && record_handle == departure_handle;
  assign departure_read = departure_valid && !departure_single && !departure_in_record;
  assign admitted_now = (enqueue_first ? '0 : record_admitted) + COPIES_WIDTH'(enqueue_admit);
  assign departed_now = (enqueue_first ? '0 : record_departed) + COPIES_WIDTH'(departure_in_record);
  assign close_now = enqueue_valid && enqueue_last;
  assign close_remaining = admitted_now - departed_now;
  assign close_write = close_now && !enqueue_single && !enqueue_discard && close_remaining != '0;
  assign close_free = close_now && close_remaining == '0;
  assign close_free_handle = enqueue_handle;

  assign single_free = departure_valid && departure_single;
  assign single_free_handle = departure_handle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_open <= 1'b0;
      record_handle <= '0;
      record_admitted <= '0;
      record_departed <= '0;
    end else begin
      if (enqueue_valid) begin
        record_open <= !enqueue_last;
        record_handle <= enqueue_handle;
        record_admitted <= admitted_now;
        record_departed <= departed_now;
      end else if (departure_in_record) begin
        record_departed <= record_departed + 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read5_valid <= 1'b0;
      count_valid <= 1'b0;
      read5_handle <= '0;
      count_handle <= '0;
    end else begin
      read5_valid <= departure_read;
      read5_handle <= departure_handle;
      count_valid <= read5_valid;
      count_handle <= read5_handle;
    end
  end
  assign count_bank = count_handle[1:0];

  // zeroing sweep
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_address <= '0;
      sweep_active <= 1'b1;
      init_done <= 1'b0;
    end else if (sweep_active) begin
      sweep_address <= sweep_address + 1'b1;
      if (sweep_address == 9'h1FF) begin
        sweep_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  // count banks with their write queues
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic                    entry_valid [WRITE_DEPTH];
    logic [8:0]              entry_address [WRITE_DEPTH];
    logic [COPIES_WIDTH-1:0] entry_value [WRITE_DEPTH];
    logic                    next_valid [WRITE_DEPTH];
    logic [8:0]              next_address [WRITE_DEPTH];
    logic [COPIES_WIDTH-1:0] next_value [WRITE_DEPTH];
    logic                    recent_valid;
    logic [8:0]              recent_address;
    logic [COPIES_WIDTH-1:0] recent_value;
    logic                    older_valid;
    logic [8:0]              older_address;
    logic [COPIES_WIDTH-1:0] older_value;

    logic                    drain;
    logic                    write_a;
    logic [8:0]              address_a;
    logic [15:0]             data_a;
    logic                    read_b;
    logic                    count_here;
    logic                    close_here;
    logic                    count_merge;
    logic                    close_merge;
    logic                    head_merged;
    logic [15:0]             unused_a;

    assign read_b = departure_read && departure_handle[1:0] == 2'(bank);
    assign count_here = count_valid && count_bank == 2'(bank);
    assign close_here = close_write && enqueue_handle[1:0] == 2'(bank);

    // forwarding for B5 and B7: queue entries, then the two latest array writes
    always_comb begin
      queue_match_found[bank] = 1'b0;
      queue_match_value[bank] = '0;
      for (int index = 0; index < WRITE_DEPTH; index++) begin
        if (entry_valid[index] && entry_address[index] == count_handle[10:2]) begin
          queue_match_found[bank] = 1'b1;
          queue_match_value[bank] = entry_value[index];
        end
      end
    end
    assign recent_match_found[bank] = recent_valid && recent_address == count_handle[10:2];
    assign recent_match_value[bank] = recent_value;
    assign older_match_found[bank] = older_valid && older_address == count_handle[10:2];
    assign older_match_value[bank] = older_value;

    // port A drains the head of the queue after the sweep
    assign drain = init_done && entry_valid[0];
    assign write_a = sweep_active || drain;
    assign address_a = sweep_active ? sweep_address : entry_address[0];
    assign data_a = sweep_active ? 16'd0 : 16'(entry_value[0]);

    // merge into an entry of the same handle, else append; a merged head stays
    always_comb begin
      count_merge = 1'b0;
      close_merge = 1'b0;
      head_merged = 1'b0;
      for (int index = 0; index < WRITE_DEPTH; index++) begin
        next_valid[index] = entry_valid[index];
        next_address[index] = entry_address[index];
        next_value[index] = entry_value[index];
        if (count_here && entry_valid[index] && entry_address[index] == count_handle[10:2]) begin
          next_value[index] = count_after;
          count_merge = 1'b1;
          if (index == 0) begin
            head_merged = 1'b1;
          end
        end
        if (close_here && entry_valid[index] && entry_address[index] == enqueue_handle[10:2]) begin
          next_value[index] = close_remaining;
          close_merge = 1'b1;
          if (index == 0) begin
            head_merged = 1'b1;
          end
        end
      end
      if (drain && !head_merged) begin
        for (int index = 0; index < WRITE_DEPTH - 1; index++) begin
          next_valid[index] = next_valid[index + 1];
          next_address[index] = next_address[index + 1];
          next_value[index] = next_value[index + 1];
        end
        next_valid[WRITE_DEPTH-1] = 1'b0;
      end
      if (count_here && !count_merge) begin
        for (int index = WRITE_DEPTH - 1; index >= 0; index--) begin
          if (!next_valid[index] && (index == 0 || next_valid[index - 1])) begin
            next_valid[index] = 1'b1;
            next_address[index] = count_handle[10:2];
            next_value[index] = count_after;
          end
        end
      end
      if (close_here && !close_merge) begin
        for (int index = WRITE_DEPTH - 1; index >= 0; index--) begin
          if (!next_valid[index] && (index == 0 || next_valid[index - 1])) begin
            next_valid[index] = 1'b1;
            next_address[index] = enqueue_handle[10:2];
            next_value[index] = close_remaining;
          end
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        for (int index = 0; index < WRITE_DEPTH; index++) begin
          entry_valid[index] <= 1'b0;
        end
        recent_valid <= 1'b0;
        older_valid <= 1'b0;
      end else begin
        for (int index = 0; index < WRITE_DEPTH; index++) begin
          entry_valid[index] <= next_valid[index];
        end
        recent_valid <= drain;
        older_valid <= recent_valid;
      end
    end

    always_ff @(posedge clk) begin
      for (int index = 0; index < WRITE_DEPTH; index++) begin
        entry_address[index] <= next_address[index];
        entry_value[index] <= next_value[index];
      end
      recent_address <= entry_address[0];
      recent_value <= entry_value[0];
      older_address <= recent_address;
      older_value <= recent_value;
    end

    assign queue_full[bank] = entry_valid[WRITE_DEPTH-1];

    iowa_sram_2p512x16 u_count (
      .clk(clk),
      .a_read(1'b0),
      .a_write(write_a),
      .a_address(address_a),
      .a_write_data(data_a),
      .a_read_data(unused_a),
      .b_read(read_b),
      .b_write(1'b0),
      .b_address(departure_handle[10:2]),
      .b_write_data(16'd0),
      .b_read_data(read_word[bank])
    );

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(count_here && close_here && count_handle[10:2] == enqueue_handle[10:2]));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(entry_valid[WRITE_DEPTH-1] && drain == 1'b0 && (count_here || close_here)));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(entry_valid[WRITE_DEPTH-1] && count_here && close_here && !count_merge && !close_merge));
  end

  // CD: newest value for the handle, from the queue, the array writes after the read, or the array
  always_comb begin
    if (queue_match_found[count_bank]) begin
      count_value = queue_match_value[count_bank];
    end else if (recent_match_found[count_bank]) begin
      count_value = recent_match_value[count_bank];
    end else if (older_match_found[count_bank]) begin
      count_value = older_match_value[count_bank];
    end else begin
      count_value = read_word[count_bank][COPIES_WIDTH-1:0];
    end
  end

  // kept for the underflow flag of the respin
  assign count_read_zero = count_valid && count_value == '0;

  assign count_after = count_value - 1'b1;
  assign count_free = count_valid && count_after == '0;
  assign count_free_handle = count_handle;

  assign pending = 2'(read5_valid) + 2'(count_valid);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !count_read_zero);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) enqueue_valid && !enqueue_first |-> record_open && record_handle == enqueue_handle);

endmodule
