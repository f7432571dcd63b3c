module iowa_queue_file
  import iowa_pkg::*;
#(
  parameter int NUM_QUEUES = 144,
  localparam int QUEUE_WIDTH = $clog2(NUM_QUEUES),
  localparam int SELECT_WIDTH = 16 + (NUM_QUEUES + 15) / 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // admission read
  input  logic [QUEUE_WIDTH-1:0] admission_queue,
  output logic [COUNT_WIDTH-1:0] admission_count,
  output logic [BYTES_WIDTH-1:0] admission_bytes,
  output logic [2:0]             admission_profile,
  output logic [SLOT_WIDTH-1:0]  admission_tail,

  // dequeue read
  input  logic [QUEUE_WIDTH-1:0] dequeue_queue,
  input  logic [SELECT_WIDTH-1:0] dequeue_select,
  output logic [SLOT_WIDTH-1:0]  dequeue_head,
  output logic [SLOT_WIDTH-1:0]  dequeue_next,
  output logic                   dequeue_is_zero,
  output logic                   dequeue_is_one,
  output logic                   dequeue_is_two,

  // last-flag read
  input  logic [QUEUE_WIDTH-1:0] last_queue,
  output logic                   last_is_zero,
  output logic                   last_is_one,

  // byte count read for the departure
  input  logic [QUEUE_WIDTH-1:0] release_queue,
  output logic [BYTES_WIDTH-1:0] release_bytes,

  // register port read
  input  logic [QUEUE_WIDTH-1:0] state_queue,
  output logic [2:0]             state_profile,
  output logic [COUNT_WIDTH-1:0] state_count,
  output logic [BYTES_WIDTH-1:0] state_bytes,

  // enqueue write
  input  logic                   enqueue_write,
  input  logic [SELECT_WIDTH-1:0] enqueue_select,
  input  logic [SLOT_WIDTH-1:0]  enqueue_slot,
  input  logic [COUNT_WIDTH-1:0] enqueue_count,
  input  logic [BYTES_WIDTH-1:0] enqueue_bytes,

  // dequeue write, qualified per queue by a nonzero count
  input  logic                   dequeue_allowed,
  input  logic [SLOT_WIDTH-1:0]  dequeue_new_head,

  // hand-off write
  input  logic                   handoff_head_write,
  input  logic                   handoff_next_write,
  input  logic [SELECT_WIDTH-1:0] handoff_select,
  input  logic [SLOT_WIDTH-1:0]  handoff_slot,

  // link return
  input  logic                   link_write,
  input  logic [SELECT_WIDTH-1:0] link_select,
  input  logic [SLOT_WIDTH-1:0]  link_next,

  // byte count write after a departure
  input  logic                   release_write,
  input  logic [SELECT_WIDTH-1:0] release_write_select,
  input  logic [BYTES_WIDTH-1:0] release_write_bytes,

  // profile write
  input  logic                   profile_write,
  input  logic [SELECT_WIDTH-1:0] profile_select,
  input  logic [2:0]             profile_value
);

  localparam int TABLE_SIZE = 2 ** QUEUE_WIDTH;

  logic [COUNT_WIDTH-1:0] count_table [TABLE_SIZE];
  logic [BYTES_WIDTH-1:0] bytes_table [TABLE_SIZE];
  logic [2:0]             profile_table [TABLE_SIZE];
  logic [SLOT_WIDTH-1:0]  head_table [TABLE_SIZE];
  logic [SLOT_WIDTH-1:0]  next_table [TABLE_SIZE];
  logic [SLOT_WIDTH-1:0]  tail_table [TABLE_SIZE];
  logic                   zero_table [TABLE_SIZE];
  logic                   one_table [TABLE_SIZE];
  logic                   two_table [TABLE_SIZE];

  for (genvar queue = 0; queue < TABLE_SIZE; queue++) begin : g_queue
    if (queue < NUM_QUEUES) begin : g_used
      logic                   enqueue_hit;
      logic                   dequeue_hit;
      logic                   head_hit;
      logic                   next_hit;
      logic                   link_hit;
      logic                   release_hit;
      logic                   profile_hit;
      logic                   queue_enable;
      logic                   queue_clk;
      logic [COUNT_WIDTH-1:0] count;
      logic [BYTES_WIDTH-1:0] bytes;
      logic [2:0]             profile;
      logic [SLOT_WIDTH-1:0]  head;
      logic [SLOT_WIDTH-1:0]  next;
      logic [SLOT_WIDTH-1:0]  tail;
      logic                   is_zero;

      localparam int LOW = queue % 16;
      localparam int HIGH = 16 + queue / 16;

      // each writer names its queue by two one-hot lines
      assign is_zero = count == '0;
      assign enqueue_hit = enqueue_write && enqueue_select[LOW] && enqueue_select[HIGH];
      assign dequeue_hit = dequeue_allowed && dequeue_select[LOW] && dequeue_select[HIGH] && !is_zero;
      assign head_hit = handoff_head_write && handoff_select[LOW] && handoff_select[HIGH];
      assign next_hit = handoff_next_write && handoff_select[LOW] && handoff_select[HIGH];
      assign link_hit = link_write && link_select[LOW] && link_select[HIGH];
      assign release_hit = release_write && release_write_select[LOW] && release_write_select[HIGH];
      assign profile_hit = profile_write && profile_select[LOW] && profile_select[HIGH];
      assign queue_enable = enqueue_hit || dequeue_hit || head_hit || next_hit || link_hit || release_hit || profile_hit;

      iowa_clock_gate u_clock_gate (
        .clk(clk),
        .enable(queue_enable),
        .test_enable(scan_en),
        .gated_clk(queue_clk)
      );

      // counts: one write a cycle, old + enqueued - dequeued
      always_ff @(posedge queue_clk or negedge rst_n) begin
        if (!rst_n) begin
          count <= '0;
          bytes <= '0;
          profile <= '0;
        end else begin
          if (enqueue_hit && !dequeue_hit) begin
            count <= enqueue_count;
          end else if (dequeue_hit && !enqueue_hit) begin
            count <= count - 1'b1;
          end
          if (release_hit) begin
            bytes <= release_write_bytes;
          end else if (enqueue_hit) begin
            bytes <= enqueue_bytes;
          end
          if (profile_hit) begin
            profile <= profile_value;
          end
        end
      end

      // head and next priority: dequeue (with B8 and B2) over hand-off, hand-off over link return
      always_ff @(posedge queue_clk) begin
        if (enqueue_hit) begin
          tail <= enqueue_slot;
        end
        if (dequeue_hit) begin
          head <= dequeue_new_head;
        end else if (head_hit) begin
          head <= handoff_slot;
        end
        if (next_hit) begin
          next <= handoff_slot;
        end else if (link_hit) begin
          next <= link_next;
        end
      end

      assign count_table[queue] = count;
      assign bytes_table[queue] = bytes;
      assign profile_table[queue] = profile;
      assign head_table[queue] = head;
      assign next_table[queue] = next;
      assign tail_table[queue] = tail;
      assign zero_table[queue] = is_zero;
      assign one_table[queue] = count == COUNT_WIDTH'(1);
      assign two_table[queue] = count == COUNT_WIDTH'(2);

      // the enqueue side carries the count it expects, so both views must agree
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1) enqueue_hit |-> enqueue_count == count + 1'b1);
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1) enqueue_hit |-> count < COUNT_WIDTH'(NUM_SLOTS));
    end else begin : g_unused
      assign count_table[queue] = '0;
      assign bytes_table[queue] = '0;
      assign profile_table[queue] = '0;
      assign head_table[queue] = '0;
      assign next_table[queue] = '0;
      assign tail_table[queue] = '0;
      assign zero_table[queue] = 1'b1;
      assign one_table[queue] = 1'b0;
      assign two_table[queue] = 1'b0;
    end
  end

  // read ports
  assign admission_count = count_table[admission_queue];
  assign admission_bytes = bytes_table[admission_queue];
  assign admission_profile = profile_table[admission_queue];
  assign admission_tail = tail_table[admission_queue];

  assign dequeue_head = head_table[dequeue_queue];
  assign dequeue_next = next_table[dequeue_queue];
  assign dequeue_is_zero = zero_table[dequeue_queue];
  assign dequeue_is_one = one_table[dequeue_queue];
  assign dequeue_is_two = two_table[dequeue_queue];

  assign last_is_zero = zero_table[last_queue];
  assign last_is_one = one_table[last_queue];

  assign release_bytes = bytes_table[release_queue];

  assign state_profile = profile_table[state_queue];
  assign state_count = count_table[state_queue];
  assign state_bytes = bytes_table[state_queue];

endmodule
