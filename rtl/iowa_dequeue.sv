module iowa_dequeue
  import iowa_pkg::*;
#(
  parameter int NUM_QUEUES = 144,
  localparam int QUEUE_WIDTH = $clog2(NUM_QUEUES),
  localparam int SELECT_WIDTH = 16 + (NUM_QUEUES + 15) / 16
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // request taken at the port
  input  logic                    request_valid,
  input  logic [QUEUE_WIDTH-1:0]  request_queue,

  // queue-file read and write at DQ
  output logic [QUEUE_WIDTH-1:0]  read_queue,
  output logic [SELECT_WIDTH-1:0] read_select,
  input  logic [SLOT_WIDTH-1:0]   read_head,
  input  logic [SLOT_WIDTH-1:0]   read_next,
  input  logic                    read_is_zero,
  input  logic                    read_is_one,
  input  logic                    read_is_two,
  output logic                    dequeue_allowed,
  output logic                    dequeue_pop,
  output logic [SLOT_WIDTH-1:0]   dequeue_new_head,

  // EW stage
  input  logic                    enqueue_admit,
  input  logic [QUEUE_WIDTH-1:0]  enqueue_queue,
  input  logic [SLOT_WIDTH-1:0]   enqueue_slot,
  input  logic                    enqueue_link_write,
  input  logic [SLOT_WIDTH-1:0]   enqueue_tail,
  input  logic [BYTES_WIDTH-1:0]  enqueue_bytes,

  // hand-off register
  input  logic                    handoff_valid,
  input  logic [QUEUE_WIDTH-1:0]  handoff_queue,
  input  logic [SLOT_WIDTH-1:0]   handoff_slot,
  input  logic                    handoff_was_empty,
  input  logic                    handoff_was_single,

  // link memory read and link return
  output logic                    link_read_valid,
  output logic [SLOT_WIDTH-1:0]   link_read_slot,
  input  logic [4*SLOT_WIDTH-1:0] link_data,
  output logic                    link_write,
  output logic [SELECT_WIDTH-1:0] link_select,
  output logic [SLOT_WIDTH-1:0]   link_next,

  // descriptor store read
  output logic                    descriptor_read_valid,
  output logic [SLOT_WIDTH-1:0]   descriptor_read_slot,
  input  logic [4*DESC_WIDTH-1:0] descriptor_data,

  // slot back to the allocator
  output logic                    slot_release_valid,
  output logic [SLOT_WIDTH-1:0]   slot_release,

  // count flags for deq_rsp_last
  output logic [QUEUE_WIDTH-1:0]  last_queue,
  input  logic                    last_is_zero,
  input  logic                    last_is_one,

  // byte count after a departure
  output logic [QUEUE_WIDTH-1:0]  byte_read_queue,
  input  logic [BYTES_WIDTH-1:0]  byte_read_value,
  output logic                    bytes_write,
  output logic [QUEUE_WIDTH-1:0]  bytes_write_queue,
  output logic [SELECT_WIDTH-1:0] bytes_write_select,
  output logic [BYTES_WIDTH-1:0]  bytes_write_value,
  output logic [LENGTH_WIDTH-1:0] bytes_write_length,

  // departure to the copy-count unit
  output logic                    departure_valid,
  output logic [HANDLE_WIDTH-1:0] departure_handle,
  output logic                    departure_single,

  // response
  output logic                    deq_rsp_valid,
  output logic [QUEUE_WIDTH-1:0]  deq_rsp_queue,
  output logic                    deq_rsp_last,
  output logic                    deq_rsp_empty,
  output logic [DESC_WIDTH-1:0]   deq_rsp_data,
  output logic                    response_descriptor,
  output logic                    response_empty,
  output logic                    bad_request,

  output logic [2:0]              pending
);

  // request register (DQ stage)
  logic                   request_loaded;
  logic [QUEUE_WIDTH-1:0] request_held;
  logic [SELECT_WIDTH-1:0] request_decoded;
  logic [SELECT_WIDTH-1:0] request_select;
  logic [SELECT_WIDTH-1:0] stage2_select;
  logic [SELECT_WIDTH-1:0] stage3_select;
  logic [SELECT_WIDTH-1:0] stage4_select;

  // stages R+2 to R+4
  logic                   stage2_valid;
  logic [QUEUE_WIDTH-1:0] stage2_queue;
  logic                   stage2_popped;
  logic                   stage2_bad;
  logic [SLOT_WIDTH-1:0]  stage2_slot;
  logic                   stage3_valid;
  logic [QUEUE_WIDTH-1:0] stage3_queue;
  logic                   stage3_popped;
  logic                   stage3_bad;
  logic [1:0]             stage3_bank;
  logic                   stage4_valid;
  logic [QUEUE_WIDTH-1:0] stage4_queue;
  logic                   stage4_popped;
  logic                   stage4_bad;
  logic [1:0]             stage4_bank;
  logic [BYTES_WIDTH-1:0] stage4_bytes;

  // link return pipeline
  logic                   return2_valid;
  logic [QUEUE_WIDTH-1:0] return2_queue;
  logic                   return2_forward;
  logic [SLOT_WIDTH-1:0]  return2_forward_slot;
  logic [1:0]             return2_bank;
  logic                   return3_valid;
  logic [QUEUE_WIDTH-1:0] return3_queue;
  logic                   return3_forward;
  logic [SLOT_WIDTH-1:0]  return3_forward_slot;
  logic [1:0]             return3_bank;

  logic                   request_bad;
  logic                   repeated;
  (* keep *) logic        handoff_match;
  logic                   hidden;
  logic                   enqueue_match;
  logic                   bypass_enqueue;
  logic                   bypass_handoff;
  logic                   bypass_link;
  logic                   bypass_write;
  logic [SLOT_WIDTH-1:0]  next_now;

  logic [DESC_WIDTH-1:0]   descriptor;
  logic [LENGTH_WIDTH-1:0] length;
  logic                    enqueue_match4;
  logic                    pop_match4;
  logic                    last_now;

  assign read_queue = request_held;
  assign read_select = request_select;

  // the queue number also travels decoded, for the queue file's clock-gate
  // enables; link return reads stage3 because return3_queue always equals
  // stage3_queue
  iowa_queue_decode #(.NUM_QUEUES(NUM_QUEUES)) u_request_decode (
    .queue(request_queue),
    .select(request_decoded)
  );

  always_ff @(posedge clk) begin
    if (request_valid) begin
      request_select <= request_decoded;
    end
    stage2_select <= request_select;
    stage3_select <= stage2_select;
    stage4_select <= stage3_select;
  end
  assign request_bad = 32'(request_held) >= NUM_QUEUES;

  // a request for the queue dequeued one cycle earlier finds its next head
  // still in the link memory, so it is answered empty
  assign repeated = stage2_valid && stage2_queue == request_held;

  // hand-off register against the DQ queue: an empty queue written last cycle stays hidden (A0)
  assign handoff_match = handoff_valid && handoff_queue == request_held;
  assign hidden = handoff_match && handoff_was_empty;

  assign dequeue_allowed = request_loaded && !request_bad && !repeated && !hidden;
  assign dequeue_pop = dequeue_allowed && !read_is_zero;

  // head and next bypasses: enqueue side (B8, then B2) over the link return (B1)
  assign enqueue_match = enqueue_admit && enqueue_queue == request_held;
  assign bypass_enqueue = read_is_one && enqueue_match;
  assign bypass_handoff = handoff_match && handoff_was_single;
  assign bypass_link = return3_valid && return3_queue == request_held;
  always_comb begin
    if (bypass_handoff) begin
      next_now = handoff_slot;
    end else if (bypass_link) begin
      next_now = link_next;
    end else begin
      next_now = read_next;
    end
  end
  assign dequeue_new_head = bypass_enqueue ? enqueue_slot : next_now;

  // successor read; B3 takes the slot that EW links in this cycle
  assign link_read_valid = dequeue_pop && !read_is_one;
  assign link_read_slot = next_now;
  assign bypass_write = enqueue_link_write && enqueue_tail == next_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_loaded <= 1'b0;
      request_held <= '0;
      stage2_valid <= 1'b0;
      stage2_popped <= 1'b0;
      stage2_queue <= '0;
      stage3_valid <= 1'b0;
      stage3_popped <= 1'b0;
      stage4_valid <= 1'b0;
      stage4_popped <= 1'b0;
      return2_valid <= 1'b0;
      return3_valid <= 1'b0;
    end else begin
      request_loaded <= request_valid;
      if (request_valid) begin
        request_held <= request_queue;
      end
      stage2_valid <= request_loaded;
      stage2_popped <= dequeue_pop;
      stage2_queue <= request_held;
      stage3_valid <= stage2_valid;
      stage3_popped <= stage2_popped;
      stage4_valid <= stage3_valid;
      stage4_popped <= stage3_popped;
      return2_valid <= link_read_valid && (!read_is_two || bypass_write);
      return3_valid <= return2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_bad <= request_bad;
    stage2_slot <= read_head;
    stage3_queue <= stage2_queue;
    stage3_bad <= stage2_bad;
    stage3_bank <= stage2_slot[1:0];
    stage4_queue <= stage3_queue;
    stage4_bad <= stage3_bad;
    stage4_bank <= stage3_bank;
    return2_queue <= request_held;
    return2_forward <= bypass_write;
    return2_forward_slot <= enqueue_slot;
    return2_bank <= next_now[1:0];
    return3_queue <= return2_queue;
    return3_forward <= return2_forward;
    return3_forward_slot <= return2_forward_slot;
    return3_bank <= return2_bank;
  end

  // link return (LR)
  assign link_write = return3_valid;
  assign link_select = stage3_select;
  assign link_next = return3_forward ? return3_forward_slot : link_data[SLOT_WIDTH*return3_bank +: SLOT_WIDTH];

  // descriptor read and slot release at R+2
  assign descriptor_read_valid = stage2_popped;
  assign descriptor_read_slot = stage2_slot;
  assign slot_release_valid = stage2_popped;
  assign slot_release = stage2_slot;

  // byte count read at R+3, with the writes of that cycle forwarded
  assign byte_read_queue = stage3_queue;
  always_ff @(posedge clk) begin
    if (bytes_write && bytes_write_queue == stage3_queue) begin
      stage4_bytes <= bytes_write_value;
    end else if (enqueue_admit && enqueue_queue == stage3_queue) begin
      stage4_bytes <= enqueue_bytes;
    end else begin
      stage4_bytes <= byte_read_value;
    end
  end

  // descriptor at R+4
  assign descriptor = descriptor_data[DESC_WIDTH*stage4_bank +: DESC_WIDTH];
  assign length = descriptor[DESC_LENGTH_LSB +: LENGTH_WIDTH];

  assign enqueue_match4 = enqueue_admit && enqueue_queue == stage4_queue;
  assign bytes_write = stage4_popped;
  assign bytes_write_queue = stage4_queue;
  assign bytes_write_select = stage4_select;
  assign bytes_write_value = (enqueue_match4 ? enqueue_bytes : stage4_bytes) - BYTES_WIDTH'(length);
  assign bytes_write_length = length;

  assign departure_valid = stage4_popped;
  assign departure_handle = descriptor[DESC_HANDLE_LSB +: HANDLE_WIDTH];
  assign departure_single = descriptor[DESC_SINGLE_BIT];

  // deq_rsp_last: count after the EW and DQ of R+4
  assign last_queue = stage4_queue;
  assign pop_match4 = dequeue_pop && request_held == stage4_queue;
  assign last_now = stage4_bad || (!enqueue_match4 && (last_is_zero || (last_is_one && pop_match4)));

  // response register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      deq_rsp_valid <= 1'b0;
      deq_rsp_queue <= '0;
      deq_rsp_last <= 1'b0;
      deq_rsp_empty <= 1'b0;
      deq_rsp_data <= '0;
      response_descriptor <= 1'b0;
      response_empty <= 1'b0;
      bad_request <= 1'b0;
    end else begin
      deq_rsp_valid <= stage4_valid;
      deq_rsp_queue <= stage4_valid ? stage4_queue : '0;
      deq_rsp_last <= stage4_valid && last_now;
      deq_rsp_empty <= stage4_valid && !stage4_popped;
      deq_rsp_data <= stage4_popped ? descriptor : '0;
      response_descriptor <= stage4_popped;
      response_empty <= stage4_valid && !stage4_popped;
      bad_request <= stage4_valid && stage4_bad;
    end
  end

  assign pending = 3'(request_loaded) + 3'(stage2_popped) + 3'(stage3_popped) + 3'(stage4_popped);

  // the head-update loop closes in one cycle: B1 serves a dequeue two cycles
  // after the last, and never one cycle after
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) request_loaded |-> request_select == SELECT_WIDTH'(queue_select_of(9'(request_held))));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) stage2_valid |-> stage2_select == SELECT_WIDTH'(queue_select_of(9'(stage2_queue))));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) link_write |-> link_select == SELECT_WIDTH'(queue_select_of(9'(return3_queue))));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) bytes_write |-> bytes_write_select == SELECT_WIDTH'(queue_select_of(9'(stage4_queue))));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(dequeue_pop && stage2_popped && stage2_queue == request_held));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) dequeue_allowed && bypass_handoff |-> read_is_two);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) request_loaded && !request_bad && hidden |-> read_is_one);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) dequeue_pop && bypass_link |-> !read_is_one);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(bytes_write && stage3_popped && stage3_queue == stage4_queue));

endmodule
