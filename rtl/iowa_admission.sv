module iowa_admission
  import iowa_pkg::*;
#(
  parameter int NUM_QUEUES = 144,
  localparam int QUEUE_WIDTH = $clog2(NUM_QUEUES),
  localparam int SELECT_WIDTH = 16 + (NUM_QUEUES + 15) / 16
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   init_done,

  // copies from the replicator
  input  logic                   copy_valid,
  output logic                   copy_ready,
  input  logic [QUEUE_WIDTH-1:0] copy_queue,
  input  logic [DESC_WIDTH-1:0]  copy_descriptor,
  input  logic                   copy_no_drop,
  input  logic                   copy_first,
  input  logic                   copy_last,
  input  logic                   copy_discard,

  // queue-file read at AR
  output logic [QUEUE_WIDTH-1:0] read_queue,
  input  logic [COUNT_WIDTH-1:0] read_count,
  input  logic [BYTES_WIDTH-1:0] read_bytes,
  input  logic [2:0]             read_profile,
  input  logic [SLOT_WIDTH-1:0]  read_tail,

  // profiles
  input  logic [8*12-1:0]        desc_limit,
  input  logic [8*25-1:0]        byte_limit,

  // queue changes from the dequeue side
  input  logic                   dequeue_pop,
  input  logic [QUEUE_WIDTH-1:0] dequeue_queue,
  input  logic                   release_valid,
  input  logic [QUEUE_WIDTH-1:0] release_queue,
  input  logic [LENGTH_WIDTH-1:0] release_length,

  // descriptor slots
  input  logic                   slot_available,
  input  logic [SLOT_WIDTH-1:0]  free_slot,
  output logic                   slot_take,

  // stalls
  input  logic                   credit,
  input  logic [3:0]             count_queue_full,

  // EW stage
  output logic                   enqueue_valid,
  output logic                   enqueue_admit,
  output logic [QUEUE_WIDTH-1:0] enqueue_queue,
  output logic [SELECT_WIDTH-1:0] enqueue_select,
  output logic [SLOT_WIDTH-1:0]  enqueue_slot,
  output logic [DESC_WIDTH-1:0]  enqueue_descriptor,
  output logic [COUNT_WIDTH-1:0] enqueue_count,
  output logic [BYTES_WIDTH-1:0] enqueue_bytes,
  output logic [SLOT_WIDTH-1:0]  enqueue_tail,
  output logic                   enqueue_link_write,
  output logic                   enqueue_first,
  output logic                   enqueue_last,
  output logic                   enqueue_discard,
  output logic                   close_move,

  // hand-off register
  output logic                   handoff_valid,
  output logic [QUEUE_WIDTH-1:0] handoff_queue,
  output logic [SELECT_WIDTH-1:0] handoff_select,
  output logic [SLOT_WIDTH-1:0]  handoff_slot,
  output logic                   handoff_was_empty,
  output logic                   handoff_was_single,

  // event register
  output logic                   event_valid,
  output logic [QUEUE_WIDTH-1:0] event_queue,

  output logic                   copy_admitted,
  output logic                   copy_dropped
);

  // AR stage
  logic                   ar_valid;
  logic [QUEUE_WIDTH-1:0] ar_queue;
  logic [DESC_WIDTH-1:0]  ar_descriptor;
  logic                   ar_no_drop;
  logic                   ar_first;
  logic                   ar_last;
  logic                   ar_discard;
  logic                   ar_move;

  // AD stage: counts held as base plus delta so that the read stays alone in AR
  logic                   ad_valid;
  logic [QUEUE_WIDTH-1:0] ad_queue;
  logic [DESC_WIDTH-1:0]  ad_descriptor;
  logic                   ad_no_drop;
  logic                   ad_first;
  logic                   ad_last;
  logic                   ad_discard;
  logic [2:0]             ad_profile;
  logic [COUNT_WIDTH-1:0] ad_count_base;
  logic [2:0]             ad_count_delta;
  logic [BYTES_WIDTH-1:0] ad_bytes_base;
  logic [16:0]            ad_bytes_delta;
  logic [SLOT_WIDTH-1:0]  ad_tail;

  logic [COUNT_WIDTH-1:0]  ad_count;
  logic [BYTES_WIDTH-1:0]  ad_bytes;
  logic [COUNT_WIDTH-1:0]  ad_count_limit;
  logic [BYTES_WIDTH-1:0]  ad_bytes_limit;
  logic [LENGTH_WIDTH-1:0] ad_length;
  logic                    ad_multi;
  logic                    ad_below;
  logic                    ad_admit;
  logic                    ad_drop;
  logic                    ad_hold;
  logic                    ad_stall;
  logic                    ad_move;
  logic                    ad_dequeue_hit;
  logic                    ad_release_hit;
  logic [COUNT_WIDTH-1:0]  ad_count_after;
  logic [BYTES_WIDTH-1:0]  ad_release_bytes;

  logic                    ar_enqueue_hit;
  logic                    ar_admit_hit;
  logic                    ar_dequeue_hit;
  logic                    ar_release_hit;
  logic [LENGTH_WIDTH-1:0] enqueue_length;
  (* keep *) logic         ad_was_empty;
  logic                    ad_was_single;
  logic                    enqueue_was_empty;
  logic                    enqueue_was_single;
  logic [SELECT_WIDTH-1:0] ad_select;

  assign read_queue = ar_queue;

  // effective counts in AD
  assign ad_count = ad_count_base + {{(COUNT_WIDTH-3){ad_count_delta[2]}}, ad_count_delta};
  assign ad_bytes = ad_bytes_base + {{(BYTES_WIDTH-17){ad_bytes_delta[16]}}, ad_bytes_delta};
  assign ad_count_limit = desc_limit[12*ad_profile +: 12];
  assign ad_bytes_limit = byte_limit[25*ad_profile +: 25];
  assign ad_length = ad_descriptor[DESC_LENGTH_LSB +: LENGTH_WIDTH];
  assign ad_multi = !ad_descriptor[DESC_SINGLE_BIT] && !ad_discard;

  // AD decision, kept as named nets
  assign ad_below = ad_count < ad_count_limit && ad_bytes < ad_bytes_limit;
  assign ad_admit = ad_valid && !ad_discard && (ad_no_drop || ad_below);
  assign ad_drop = ad_valid && !ad_discard && !ad_admit;

  // S4 and S5 hold the copy in AD, and a close waits for a free-FIFO credit
  assign ad_hold = ad_valid && ((ad_admit && !slot_available)
                             || (ad_last && !credit)
                             || (ad_last && ad_multi && count_queue_full[ad_descriptor[1:0]]));
  assign ad_move = ad_valid && !ad_hold;
  assign slot_take = ad_move && ad_admit;
  assign close_move = ad_move && ad_last;

  assign ar_move = ar_valid && !ad_hold;

  // copy_ready leaves the compare out and stops on any copy in AD without a slot,
  // so a dropped copy still passes at half rate while every slot is taken
  assign ad_stall = ad_valid && (!slot_available
                              || (ad_last && !credit)
                              || (ad_last && ad_multi && count_queue_full[ad_descriptor[1:0]]));
  assign copy_ready = init_done && !(ar_valid && ad_stall);

  // forwarding into AD
  assign enqueue_length = enqueue_descriptor[DESC_LENGTH_LSB +: LENGTH_WIDTH];
  assign ar_enqueue_hit = enqueue_valid && enqueue_admit && enqueue_queue == ar_queue;
  assign ar_admit_hit = slot_take && ad_queue == ar_queue;
  assign ar_dequeue_hit = dequeue_pop && dequeue_queue == ar_queue;
  assign ar_release_hit = release_valid && release_queue == ar_queue;
  assign ad_dequeue_hit = dequeue_pop && dequeue_queue == ad_queue;
  assign ad_release_hit = release_valid && release_queue == ad_queue;
  assign ad_count_after = ad_dequeue_hit ? ad_count - 1'b1 : ad_count;
  assign ad_was_empty = ad_count_after == '0;
  assign ad_was_single = ad_count_after == COUNT_WIDTH'(1);
  assign ad_release_bytes = ad_release_hit ? ad_bytes - BYTES_WIDTH'(release_length) : ad_bytes;

  // AR register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_valid <= 1'b0;
    end else if (copy_valid && copy_ready) begin
      ar_valid <= 1'b1;
    end else if (ar_move) begin
      ar_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (copy_valid && copy_ready) begin
      ar_queue <= copy_queue;
      ar_descriptor <= copy_descriptor;
      ar_no_drop <= copy_no_drop;
      ar_first <= copy_first;
      ar_last <= copy_last;
      ar_discard <= copy_discard;
    end
  end

  // AD register, loaded from AR or updated in place while held
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ad_valid <= 1'b0;
    end else if (ar_move) begin
      ad_valid <= 1'b1;
    end else if (ad_move) begin
      ad_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (ar_move) begin
      ad_queue <= ar_queue;
      ad_descriptor <= ar_descriptor;
      ad_no_drop <= ar_no_drop;
      ad_first <= ar_first;
      ad_last <= ar_last;
      ad_discard <= ar_discard;
      ad_profile <= read_profile;
      ad_count_base <= read_count;
      ad_count_delta <= 3'(ar_enqueue_hit) + 3'(ar_admit_hit) - 3'(ar_dequeue_hit);
      ad_bytes_base <= read_bytes;
      ad_bytes_delta <= (ar_enqueue_hit ? 17'(enqueue_length) : 17'd0)
                      + (ar_admit_hit ? 17'(ad_length) : 17'd0)
                      - (ar_release_hit ? 17'(release_length) : 17'd0);
      if (ar_admit_hit) begin
        ad_tail <= free_slot;
      end else if (ar_enqueue_hit) begin
        ad_tail <= enqueue_slot;
      end else begin
        ad_tail <= read_tail;
      end
    end else if (ad_hold) begin
      // a held copy sees every EW and DQ change of its queue, once each
      ad_count_base <= ad_count;
      ad_count_delta <= ad_dequeue_hit ? 3'b111 : 3'b000;
      ad_bytes_base <= ad_bytes;
      ad_bytes_delta <= ad_release_hit ? -17'(release_length) : 17'd0;
    end
  end

  // EW register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enqueue_valid <= 1'b0;
      enqueue_admit <= 1'b0;
      enqueue_first <= 1'b0;
      enqueue_last <= 1'b0;
      enqueue_discard <= 1'b0;
      enqueue_link_write <= 1'b0;
      copy_admitted <= 1'b0;
      copy_dropped <= 1'b0;
    end else begin
      enqueue_valid <= ad_move;
      enqueue_admit <= ad_move && ad_admit;
      enqueue_first <= ad_move && ad_first;
      enqueue_last <= ad_move && ad_last;
      enqueue_discard <= ad_move && ad_discard;
      enqueue_link_write <= ad_move && ad_admit && ad_count_after >= COUNT_WIDTH'(2);
      copy_admitted <= ad_move && ad_admit;
      copy_dropped <= ad_move && ad_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (ad_move) begin
      enqueue_queue <= ad_queue;
      enqueue_slot <= free_slot;
      enqueue_descriptor <= ad_descriptor;
      enqueue_was_empty <= ad_was_empty;
      enqueue_was_single <= ad_was_single;
      enqueue_count <= ad_count_after + 1'b1;
      enqueue_bytes <= ad_release_bytes + BYTES_WIDTH'(ad_length);
      enqueue_tail <= ad_tail;
      enqueue_select <= ad_select;
    end
  end

  // the queue numbers of EW and the hand-off register are also kept decoded,
  // so that each queue's clock-gate enable starts at a register
  iowa_queue_decode #(.NUM_QUEUES(NUM_QUEUES)) u_ad_decode (
    .queue(ad_queue),
    .select(ad_select)
  );

  always_ff @(posedge clk) begin
    handoff_select <= enqueue_select;
  end

  // hand-off and event registers, loaded at the end of EW
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      handoff_valid <= 1'b0;
      handoff_was_empty <= 1'b0;
      handoff_was_single <= 1'b0;
      handoff_queue <= '0;
      handoff_slot <= '0;
      event_valid <= 1'b0;
      event_queue <= '0;
    end else begin
      handoff_valid <= enqueue_admit;
      handoff_was_empty <= enqueue_admit && enqueue_was_empty;
      handoff_was_single <= enqueue_admit && enqueue_was_single;
      handoff_queue <= enqueue_queue;
      handoff_slot <= enqueue_slot;
      event_valid <= enqueue_admit && enqueue_was_empty;
      event_queue <= enqueue_admit ? enqueue_queue : '0;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) enqueue_admit |-> enqueue_select == SELECT_WIDTH'(queue_select_of(9'(enqueue_queue))));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) handoff_valid |-> handoff_select == SELECT_WIDTH'(queue_select_of(9'(handoff_queue))));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ad_hold |-> ad_valid);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) slot_take |-> slot_available);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) copy_valid && copy_ready |-> copy_discard || 32'(copy_queue) < NUM_QUEUES);

endmodule
