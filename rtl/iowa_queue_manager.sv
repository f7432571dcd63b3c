module iowa_queue_manager
  import iowa_pkg::*;
#(
  parameter int NUM_QUEUES = 144,
  localparam int QUEUE_WIDTH = $clog2(NUM_QUEUES),
  localparam int SELECT_WIDTH = 16 + (NUM_QUEUES + 15) / 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // copies from the replicator
  input  logic                   copy_valid,
  output logic                   copy_ready,
  input  logic [QUEUE_WIDTH-1:0] copy_queue,
  input  logic [47:0]            copy_descriptor,
  input  logic                   copy_no_drop,
  input  logic                   copy_first,
  input  logic                   copy_last,
  input  logic                   copy_discard,

  // dequeue side
  input  logic                   deq_req_valid,
  output logic                   deq_req_ready,
  input  logic [QUEUE_WIDTH-1:0] deq_req_queue,
  output logic                   deq_rsp_valid,
  output logic [QUEUE_WIDTH-1:0] deq_rsp_queue,
  output logic                   deq_rsp_last,
  output logic                   deq_rsp_empty,
  output logic [47:0]            deq_rsp_data,
  output logic                   event_valid,
  output logic [QUEUE_WIDTH-1:0] event_queue,
  output logic                   free_valid,
  input  logic                   free_ready,
  output logic [10:0]            free_handle,

  // enqueue permission and status
  output logic                   enqueue_credit,
  output logic                   init_done,
  output logic [11:0]            free_slots,

  // register port
  input  logic                   profile_write,
  input  logic [SELECT_WIDTH-1:0] profile_select,
  input  logic [2:0]             profile_value,
  input  logic                   state_read,
  input  logic [QUEUE_WIDTH-1:0] state_queue,
  output logic [2:0]             state_profile,
  output logic [11:0]            state_count,
  output logic [24:0]            state_bytes,
  input  logic [8*12-1:0]        desc_limit,
  input  logic [8*25-1:0]        byte_limit,

  // counter and error pulses
  output logic                   copy_admitted,
  output logic                   copy_dropped,
  output logic                   response_descriptor,
  output logic                   response_empty,
  output logic                   bad_request
);

  // queue-file ports
  logic [QUEUE_WIDTH-1:0]  admission_queue;
  logic [COUNT_WIDTH-1:0]  admission_count;
  logic [BYTES_WIDTH-1:0]  admission_bytes;
  logic [2:0]              admission_profile;
  logic [SLOT_WIDTH-1:0]   admission_tail;
  logic [QUEUE_WIDTH-1:0]  dequeue_queue;
  logic [SELECT_WIDTH-1:0] dequeue_select;
  logic [SLOT_WIDTH-1:0]   dequeue_head;
  logic [SLOT_WIDTH-1:0]   dequeue_next;
  logic                    dequeue_is_zero;
  logic                    dequeue_is_one;
  logic                    dequeue_is_two;
  logic                    dequeue_allowed;
  logic                    dequeue_pop;
  logic [SLOT_WIDTH-1:0]   dequeue_new_head;
  logic [QUEUE_WIDTH-1:0]  last_queue;
  logic                    last_is_zero;
  logic                    last_is_one;
  logic [QUEUE_WIDTH-1:0]  byte_read_queue;
  logic [BYTES_WIDTH-1:0]  byte_read_value;
  logic                    bytes_write;
  logic [QUEUE_WIDTH-1:0]  bytes_write_queue;
  logic [SELECT_WIDTH-1:0] bytes_write_select;
  logic [BYTES_WIDTH-1:0]  bytes_write_value;
  logic [LENGTH_WIDTH-1:0] bytes_write_length;
  logic                    link_write;
  logic [SELECT_WIDTH-1:0] link_select;
  logic [SLOT_WIDTH-1:0]   link_next;
  logic [QUEUE_WIDTH-1:0]  state_queue_held;
  logic                    state_pending;
  logic [2:0]              state_profile_read;
  logic [COUNT_WIDTH-1:0]  state_count_read;
  logic [BYTES_WIDTH-1:0]  state_bytes_read;

  // EW, hand-off and close
  logic                    enqueue_valid;
  logic                    enqueue_admit;
  logic [QUEUE_WIDTH-1:0]  enqueue_queue;
  logic [SELECT_WIDTH-1:0] enqueue_select;
  logic [SLOT_WIDTH-1:0]   enqueue_slot;
  logic [DESC_WIDTH-1:0]   enqueue_descriptor;
  logic [COUNT_WIDTH-1:0]  enqueue_count;
  logic [BYTES_WIDTH-1:0]  enqueue_bytes;
  logic [SLOT_WIDTH-1:0]   enqueue_tail;
  logic                    enqueue_link_write;
  logic                    enqueue_first;
  logic                    enqueue_last;
  logic                    enqueue_discard;
  logic                    close_move;
  logic                    handoff_valid;
  logic [QUEUE_WIDTH-1:0]  handoff_queue;
  logic [SELECT_WIDTH-1:0] handoff_select;
  logic [SLOT_WIDTH-1:0]   handoff_slot;
  logic                    handoff_was_empty;
  logic                    handoff_was_single;

  // allocator
  logic                    slot_available;
  logic [SLOT_WIDTH-1:0]   free_slot;
  logic                    slot_take;
  logic                    slot_release_valid;
  logic [SLOT_WIDTH-1:0]   slot_release;
  logic                    push_valid;
  logic [SLOT_WIDTH-1:0]   push_slot;
  logic [SLOT_WIDTH-1:0]   push_data;
  logic                    pop_valid;
  logic [SLOT_WIDTH-1:0]   pop_slot;

  // link memory and descriptor store
  logic                    link_read_valid;
  logic [SLOT_WIDTH-1:0]   link_read_slot;
  logic [3:0]              link_write_busy;
  logic [3:0]              link_read_busy;
  logic [4*SLOT_WIDTH-1:0] link_data;
  logic                    descriptor_read_valid;
  logic [SLOT_WIDTH-1:0]   descriptor_read_slot;
  logic [4*DESC_WIDTH-1:0] descriptor_data;

  // copy counts and handle return
  logic                    departure_valid;
  logic [HANDLE_WIDTH-1:0] departure_handle;
  logic                    departure_single;
  logic                    close_free;
  logic [HANDLE_WIDTH-1:0] close_free_handle;
  logic                    single_free;
  logic [HANDLE_WIDTH-1:0] single_free_handle;
  logic                    count_free;
  logic [HANDLE_WIDTH-1:0] count_free_handle;
  logic [3:0]              count_queue_full;
  logic [1:0]              count_pending;
  logic [2:0]              dequeue_pending;
  logic [4:0]              free_used;
  logic [5:0]              handles_owed;
  logic                    credit;

  iowa_queue_file #(.NUM_QUEUES(NUM_QUEUES)) u_queue_file (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .admission_queue(admission_queue),
    .admission_count(admission_count),
    .admission_bytes(admission_bytes),
    .admission_profile(admission_profile),
    .admission_tail(admission_tail),
    .dequeue_queue(dequeue_queue),
    .dequeue_select(dequeue_select),
    .dequeue_head(dequeue_head),
    .dequeue_next(dequeue_next),
    .dequeue_is_zero(dequeue_is_zero),
    .dequeue_is_one(dequeue_is_one),
    .dequeue_is_two(dequeue_is_two),
    .last_queue(last_queue),
    .last_is_zero(last_is_zero),
    .last_is_one(last_is_one),
    .release_queue(byte_read_queue),
    .release_bytes(byte_read_value),
    .state_queue(state_queue_held),
    .state_profile(state_profile_read),
    .state_count(state_count_read),
    .state_bytes(state_bytes_read),
    .enqueue_write(enqueue_admit),
    .enqueue_select(enqueue_select),
    .enqueue_slot(enqueue_slot),
    .enqueue_count(enqueue_count),
    .enqueue_bytes(enqueue_bytes),
    .dequeue_allowed(dequeue_allowed),
    .dequeue_new_head(dequeue_new_head),
    .handoff_head_write(handoff_valid && handoff_was_empty),
    .handoff_next_write(handoff_valid && handoff_was_single),
    .handoff_select(handoff_select),
    .handoff_slot(handoff_slot),
    .link_write(link_write),
    .link_select(link_select),
    .link_next(link_next),
    .release_write(bytes_write),
    .release_write_select(bytes_write_select),
    .release_write_bytes(bytes_write_value),
    .profile_write(profile_write),
    .profile_select(profile_select),
    .profile_value(profile_value)
  );

  iowa_admission #(.NUM_QUEUES(NUM_QUEUES)) u_admission (
    .clk(clk),
    .rst_n(rst_n),
    .init_done(init_done),
    .copy_valid(copy_valid),
    .copy_ready(copy_ready),
    .copy_queue(copy_queue),
    .copy_descriptor(copy_descriptor),
    .copy_no_drop(copy_no_drop),
    .copy_first(copy_first),
    .copy_last(copy_last),
    .copy_discard(copy_discard),
    .read_queue(admission_queue),
    .read_count(admission_count),
    .read_bytes(admission_bytes),
    .read_profile(admission_profile),
    .read_tail(admission_tail),
    .desc_limit(desc_limit),
    .byte_limit(byte_limit),
    .dequeue_pop(dequeue_pop),
    .dequeue_queue(dequeue_queue),
    .release_valid(bytes_write),
    .release_queue(bytes_write_queue),
    .release_length(bytes_write_length),
    .slot_available(slot_available),
    .free_slot(free_slot),
    .slot_take(slot_take),
    .credit(credit),
    .count_queue_full(count_queue_full),
    .enqueue_valid(enqueue_valid),
    .enqueue_admit(enqueue_admit),
    .enqueue_queue(enqueue_queue),
    .enqueue_select(enqueue_select),
    .enqueue_slot(enqueue_slot),
    .enqueue_descriptor(enqueue_descriptor),
    .enqueue_count(enqueue_count),
    .enqueue_bytes(enqueue_bytes),
    .enqueue_tail(enqueue_tail),
    .enqueue_link_write(enqueue_link_write),
    .enqueue_first(enqueue_first),
    .enqueue_last(enqueue_last),
    .enqueue_discard(enqueue_discard),
    .close_move(close_move),
    .handoff_valid(handoff_valid),
    .handoff_queue(handoff_queue),
    .handoff_select(handoff_select),
    .handoff_slot(handoff_slot),
    .handoff_was_empty(handoff_was_empty),
    .handoff_was_single(handoff_was_single),
    .event_valid(event_valid),
    .event_queue(event_queue),
    .copy_admitted(copy_admitted),
    .copy_dropped(copy_dropped)
  );

  iowa_allocator u_allocator (
    .clk(clk),
    .rst_n(rst_n),
    .take(slot_take),
    .available(slot_available),
    .slot(free_slot),
    .release_valid(slot_release_valid),
    .release_slot(slot_release),
    .write_busy(link_write_busy),
    .push_valid(push_valid),
    .push_slot(push_slot),
    .push_data(push_data),
    .read_busy(link_read_busy),
    .pop_valid(pop_valid),
    .pop_slot(pop_slot),
    .link_data(link_data),
    .free_slots(free_slots)
  );

  iowa_dequeue #(.NUM_QUEUES(NUM_QUEUES)) u_dequeue (
    .clk(clk),
    .rst_n(rst_n),
    .request_valid(deq_req_valid && deq_req_ready),
    .request_queue(deq_req_queue),
    .read_queue(dequeue_queue),
    .read_select(dequeue_select),
    .read_head(dequeue_head),
    .read_next(dequeue_next),
    .read_is_zero(dequeue_is_zero),
    .read_is_one(dequeue_is_one),
    .read_is_two(dequeue_is_two),
    .dequeue_allowed(dequeue_allowed),
    .dequeue_pop(dequeue_pop),
    .dequeue_new_head(dequeue_new_head),
    .enqueue_admit(enqueue_admit),
    .enqueue_queue(enqueue_queue),
    .enqueue_slot(enqueue_slot),
    .enqueue_link_write(enqueue_link_write),
    .enqueue_tail(enqueue_tail),
    .enqueue_bytes(enqueue_bytes),
    .handoff_valid(handoff_valid),
    .handoff_queue(handoff_queue),
    .handoff_slot(handoff_slot),
    .handoff_was_empty(handoff_was_empty),
    .handoff_was_single(handoff_was_single),
    .link_read_valid(link_read_valid),
    .link_read_slot(link_read_slot),
    .link_data(link_data),
    .link_write(link_write),
    .link_select(link_select),
    .link_next(link_next),
    .descriptor_read_valid(descriptor_read_valid),
    .descriptor_read_slot(descriptor_read_slot),
    .descriptor_data(descriptor_data),
    .slot_release_valid(slot_release_valid),
    .slot_release(slot_release),
    .last_queue(last_queue),
    .last_is_zero(last_is_zero),
    .last_is_one(last_is_one),
    .byte_read_queue(byte_read_queue),
    .byte_read_value(byte_read_value),
    .bytes_write(bytes_write),
    .bytes_write_queue(bytes_write_queue),
    .bytes_write_select(bytes_write_select),
    .bytes_write_value(bytes_write_value),
    .bytes_write_length(bytes_write_length),
    .departure_valid(departure_valid),
    .departure_handle(departure_handle),
    .departure_single(departure_single),
    .deq_rsp_valid(deq_rsp_valid),
    .deq_rsp_queue(deq_rsp_queue),
    .deq_rsp_last(deq_rsp_last),
    .deq_rsp_empty(deq_rsp_empty),
    .deq_rsp_data(deq_rsp_data),
    .response_descriptor(response_descriptor),
    .response_empty(response_empty),
    .bad_request(bad_request),
    .pending(dequeue_pending)
  );

  iowa_copy_count u_copy_count (
    .clk(clk),
    .rst_n(rst_n),
    .init_done(init_done),
    .enqueue_valid(enqueue_valid),
    .enqueue_admit(enqueue_admit),
    .enqueue_first(enqueue_first),
    .enqueue_last(enqueue_last),
    .enqueue_discard(enqueue_discard),
    .enqueue_single(enqueue_descriptor[DESC_SINGLE_BIT]),
    .enqueue_handle(enqueue_descriptor[DESC_HANDLE_LSB +: HANDLE_WIDTH]),
    .departure_valid(departure_valid),
    .departure_handle(departure_handle),
    .departure_single(departure_single),
    .close_free(close_free),
    .close_free_handle(close_free_handle),
    .single_free(single_free),
    .single_free_handle(single_free_handle),
    .count_free(count_free),
    .count_free_handle(count_free_handle),
    .queue_full(count_queue_full),
    .pending(count_pending)
  );

  iowa_free_fifo u_free_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .close_push(close_free),
    .close_handle(close_free_handle),
    .single_push(single_free),
    .single_handle(single_free_handle),
    .count_push(count_free),
    .count_handle(count_free_handle),
    .free_valid(free_valid),
    .free_ready(free_ready),
    .free_handle(free_handle),
    .used(free_used)
  );

  // link memory: port A takes EW links before free-list pushes, port B takes
  // successor reads before free-list pops
  for (genvar bank = 0; bank < 4; bank++) begin : g_link
    logic                  ew_here;
    logic                  push_here;
    logic                  read_here;
    logic                  pop_here;
    logic [8:0]            address_a;
    logic [SLOT_WIDTH-1:0] data_a;
    logic [8:0]            address_b;
    logic [15:0]           read_word;
    logic [15:0]           unused_a;
    logic [15-SLOT_WIDTH:0] unused_read_bits;

    assign ew_here = enqueue_link_write && enqueue_tail[1:0] == 2'(bank);
    assign push_here = push_valid && push_slot[1:0] == 2'(bank);
    assign read_here = link_read_valid && link_read_slot[1:0] == 2'(bank);
    assign pop_here = pop_valid && pop_slot[1:0] == 2'(bank);
    assign link_write_busy[bank] = ew_here;
    assign link_read_busy[bank] = read_here;
    assign address_a = ew_here ? enqueue_tail[10:2] : push_slot[10:2];
    assign data_a = ew_here ? enqueue_slot : push_data;
    assign address_b = read_here ? link_read_slot[10:2] : pop_slot[10:2];

    iowa_sram_2p512x16 u_link (
      .clk(clk),
      .a_read(1'b0),
      .a_write(ew_here || push_here),
      .a_address(address_a),
      .a_write_data(16'(data_a)),
      .a_read_data(unused_a),
      .b_read(read_here || pop_here),
      .b_write(1'b0),
      .b_address(address_b),
      .b_write_data(16'd0),
      .b_read_data(read_word)
    );

    assign link_data[SLOT_WIDTH*bank +: SLOT_WIDTH] = read_word[SLOT_WIDTH-1:0];
    assign unused_read_bits = read_word[15:SLOT_WIDTH];

    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(ew_here && push_here));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(read_here && pop_here));
  end

  // descriptor store: written at EW, read two cycles after DQ
  for (genvar bank = 0; bank < 4; bank++) begin : g_descriptor
    logic        write_here;
    logic        read_here;
    logic [31:0] unused_high;
    logic [15:0] unused_low;

    assign write_here = enqueue_admit && enqueue_slot[1:0] == 2'(bank);
    assign read_here = descriptor_read_valid && descriptor_read_slot[1:0] == 2'(bank);

    iowa_sram_2p512x32 u_high (
      .clk(clk),
      .a_read(1'b0),
      .a_write(write_here),
      .a_address(enqueue_slot[10:2]),
      .a_write_data(enqueue_descriptor[47:16]),
      .a_read_data(unused_high),
      .b_read(read_here),
      .b_write(1'b0),
      .b_address(descriptor_read_slot[10:2]),
      .b_write_data(32'd0),
      .b_read_data(descriptor_data[DESC_WIDTH*bank + 16 +: 32])
    );

    iowa_sram_2p512x16 u_low (
      .clk(clk),
      .a_read(1'b0),
      .a_write(write_here),
      .a_address(enqueue_slot[10:2]),
      .a_write_data(enqueue_descriptor[15:0]),
      .a_read_data(unused_low),
      .b_read(read_here),
      .b_write(1'b0),
      .b_address(descriptor_read_slot[10:2]),
      .b_write_data(16'd0),
      .b_read_data(descriptor_data[DESC_WIDTH*bank +: 16])
    );
  end

  // register-port state read, valid two cycles after state_read

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_pending <= 1'b0;
      state_queue_held <= '0;
      state_profile <= '0;
      state_count <= '0;
      state_bytes <= '0;
    end else begin
      state_pending <= state_read;
      if (state_read) begin
        state_queue_held <= state_queue;
      end
      if (state_pending) begin
        state_profile <= state_profile_read;
        state_count <= state_count_read;
        state_bytes <= state_bytes_read;
      end
    end
  end

  // S2: every handle that accepted requests and closes past AD may still return
  // must fit the free FIFO, including one request and one close taken next cycle
  assign handles_owed = 6'(free_used) + 6'(dequeue_pending) + 6'(count_pending) + 6'(enqueue_valid && enqueue_last)
                      + 6'(deq_req_valid && deq_req_ready) + 6'(close_move);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit <= 1'b0;
      deq_req_ready <= 1'b0;
    end else begin
      credit <= handles_owed <= 6'd14;
      deq_req_ready <= init_done && handles_owed <= 6'd14;
    end
  end
  assign enqueue_credit = credit;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) handles_owed <= 6'd16);

endmodule
