module iowa_replicator
  import iowa_pkg::*;
#(
  parameter int NUM_QUEUES = 144,
  localparam int QUEUE_WIDTH = $clog2(NUM_QUEUES)
) (
  input  logic                   clk,
  input  logic                   reset_n,

  // descriptors from the enqueue input
  input  logic                   entry_valid,
  input  logic [63:0]            entry_data,
  output logic                   entry_take,

  // group-table window of the register file
  input  logic                   group_request,
  input  logic                   group_write,
  input  logic [9:0]             group_index,
  input  logic [31:0]            group_write_data,
  output logic [31:0]            group_read_data,

  // copy stream to the queue manager
  output logic                   copy_valid,
  input  logic                   copy_ready,
  output logic [QUEUE_WIDTH-1:0] copy_queue,
  output logic [DESC_WIDTH-1:0]  copy_descriptor,
  output logic                   copy_no_drop,
  output logic                   copy_first,
  output logic                   copy_last,
  output logic                   copy_discard,

  // counter and error events
  output logic                   discard_event,
  output logic                   bad_queue_event
);

  typedef struct packed {
    logic                   multicast;
    logic                   bad_queue;
    logic [15:0]            bitmap;
    logic [EDIT_WIDTH-1:0]  edit;
    logic [QUEUE_WIDTH-1:0] queue_number;
    logic [HANDLE_WIDTH-1:0] handle;
    logic [LENGTH_WIDTH-1:0] length;
    logic [2:0]             class_number;
    logic [META_WIDTH-1:0]  meta;
    logic                   no_drop;
  } packet_t;

  typedef struct packed {
    logic [QUEUE_WIDTH-1:0] queue_number;
    logic [DESC_WIDTH-1:0]  descriptor;
    logic                   no_drop;
    logic                   first;
    logic                   last;
    logic                   discard;
    logic                   bad_queue;
  } copy_t;

  // group table banks
  logic [1:0]  bank_read;
  logic [1:0]  bank_write;
  logic [8:0]  bank_address [2];
  logic [31:0] bank_data [2];

  logic        entry_multicast;
  logic        entry_bank;
  logic        bank_conflict;
  logic        lookup_read;

  assign entry_multicast = entry_data[ENQ_MULTICAST_BIT];
  assign entry_bank = entry_data[ENQ_TARGET_LSB];

  // a register access wins its bank, and the lookup waits a cycle
  assign bank_conflict = entry_multicast & group_request & (group_index[0] == entry_bank);
  assign lookup_read = entry_take & entry_multicast;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic register_access;

    assign register_access = group_request & (group_index[0] == bank[0]);
    assign bank_read[bank] = (register_access & ~group_write) | (lookup_read & (entry_bank == bank[0]));
    assign bank_write[bank] = register_access & group_write;
    assign bank_address[bank] = register_access ? group_index[9:1] : entry_data[ENQ_TARGET_LSB+1 +: 9];

    iowa_sram_1p512x32 u_group_table (
      .clk(clk),
      .read(bank_read[bank]),
      .write(bank_write[bank]),
      .address(bank_address[bank]),
      .write_data(group_write_data),
      .read_data(bank_data[bank])
    );
  end

  // the register file holds group_index until it has taken the data
  assign group_read_data = group_index[0] ? bank_data[1] : bank_data[0];

  // lookup stages I2 and I3
  logic        stage2_valid;
  logic [63:0] stage2_data;
  logic        stage3_valid;
  logic [63:0] stage3_data;
  logic        stage3_bad_queue;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage2_valid <= entry_take;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage2_data <= '0;
      stage3_data <= '0;
      stage3_bad_queue <= '0;
    end else begin
      if (entry_take) begin
        stage2_data <= entry_data;
      end
      stage3_data <= stage2_data;
      stage3_bad_queue <= stage2_data[ENQ_TARGET_LSB +: ENQ_TARGET_WIDTH] >= ENQ_TARGET_WIDTH'(NUM_QUEUES);
    end
  end

  // packet taken from the capture register
  logic [31:0] table_entry;
  logic [15:0] ingress_mask;
  packet_t     stage3_packet;

  assign table_entry = stage3_data[ENQ_TARGET_LSB] ? bank_data[1] : bank_data[0];

  always_comb begin
    ingress_mask = 16'hFFFF;
    if (!stage3_data[ENQ_HAIRPIN_BIT]) begin
      ingress_mask[stage3_data[ENQ_INGRESS_LSB +: 4]] = 1'b0;
    end
  end

  always_comb begin
    stage3_packet.multicast = stage3_data[ENQ_MULTICAST_BIT];
    stage3_packet.bad_queue = ~stage3_data[ENQ_MULTICAST_BIT] & stage3_bad_queue;
    stage3_packet.bitmap = table_entry[GROUP_BITMAP_LSB +: 16] & ingress_mask;
    stage3_packet.edit = stage3_data[ENQ_MULTICAST_BIT] ? table_entry[GROUP_EDIT_BASE_LSB +: 16] : stage3_data[ENQ_EDIT_LSB +: EDIT_WIDTH];
    stage3_packet.queue_number = stage3_data[ENQ_TARGET_LSB +: QUEUE_WIDTH];
    stage3_packet.handle = stage3_data[ENQ_HANDLE_LSB +: HANDLE_WIDTH];
    stage3_packet.length = stage3_data[ENQ_LENGTH_LSB +: LENGTH_WIDTH];
    stage3_packet.class_number = stage3_data[ENQ_CLASS_LSB +: 3];
    stage3_packet.meta = stage3_data[ENQ_META_LSB +: META_WIDTH];
    stage3_packet.no_drop = stage3_data[ENQ_NO_DROP_BIT];
  end

  // a packet in I3 that the walk cannot start moves to the held entries,
  // because the next read of its bank would overwrite the capture register
  logic [1:0]  held_valid;
  packet_t     held_packet [2];
  logic [1:0]  held_count;

  // walk register, holding the bits left after the first copy
  logic        walk_valid;
  packet_t     walk_packet;

  // copy output register and its skid register
  logic        output_valid;
  copy_t       output_copy;
  logic        skid_valid;
  copy_t       skid_copy;
  logic        copy_accept;

  logic        source_valid;
  packet_t     source_packet;
  logic        source_take;
  logic        source_from_held;
  logic        stage3_push;
  logic        held_pop;
  logic [1:0]  held_count_next;
  logic [2:0]  lookup_count;

  assign source_valid = held_valid[0] | stage3_valid;
  assign source_packet = held_valid[0] ? held_packet[0] : stage3_packet;
  assign copy_accept = ~skid_valid;
  assign source_take = source_valid & ~walk_valid & copy_accept;
  assign source_from_held = held_valid[0];
  assign held_pop = source_take & source_from_held;
  assign stage3_push = stage3_valid & ~(source_take & ~source_from_held);

  assign held_count = {1'b0, held_valid[0]} + {1'b0, held_valid[1]};
  assign held_count_next = held_count - {1'b0, held_pop} + {1'b0, stage3_push};

  // packets between the table read and the walk never exceed two, so the
  // held entries cannot overflow whatever the walk does
  assign lookup_count = {2'b0, stage2_valid} + {2'b0, stage3_valid} + {1'b0, held_count} - {2'b0, source_take};
  assign entry_take = entry_valid & (lookup_count <= 3'd1) & ~bank_conflict;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      held_valid <= 2'b00;
    end else begin
      case (held_count_next)
        2'd0:    held_valid <= 2'b00;
        2'd1:    held_valid <= 2'b01;
        default: held_valid <= 2'b11;
      endcase
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      held_packet[0] <= '0;
      held_packet[1] <= '0;
    end else begin
      if (held_pop) begin
        held_packet[0] <= held_valid[1] ? held_packet[1] : stage3_packet;
        held_packet[1] <= stage3_packet;
      end else if (stage3_push) begin
        if (held_valid[0]) begin
          held_packet[1] <= stage3_packet;
        end else begin
          held_packet[0] <= stage3_packet;
        end
      end
    end
  end

  // bitmap walk
  packet_t                walk_current;
  packet_t                walk_next;
  logic                   walk_first;
  logic                   walk_active;
  logic [15:0]            lowest_bit;
  logic [15:0]            remaining;
  logic [3:0]             port;
  logic                   discard;
  copy_t                  walk_copy;

  assign walk_first = ~walk_valid;
  assign walk_current = walk_valid ? walk_packet : source_packet;
  assign walk_active = (walk_valid | source_valid) & copy_accept;

  assign lowest_bit = walk_current.bitmap & (~walk_current.bitmap + 16'd1);
  assign remaining = walk_current.bitmap & ~lowest_bit;

  always_comb begin
    port = 4'd0;
    for (int bit_index = 0; bit_index < 16; bit_index++) begin
      if (lowest_bit[bit_index]) begin
        port = 4'(bit_index);
      end
    end
  end

  assign discard = walk_current.multicast ? (walk_current.bitmap == 16'd0) : walk_current.bad_queue;

  always_comb begin
    walk_copy.no_drop = walk_current.no_drop;
    walk_copy.discard = discard;
    walk_copy.bad_queue = walk_current.bad_queue;
    walk_copy.descriptor = '0;
    walk_copy.descriptor[DESC_HANDLE_LSB +: HANDLE_WIDTH] = walk_current.handle;
    walk_copy.descriptor[DESC_LENGTH_LSB +: LENGTH_WIDTH] = walk_current.length;
    walk_copy.descriptor[DESC_CLASS_LSB +: 3] = walk_current.class_number;
    walk_copy.descriptor[DESC_META_LSB +: META_WIDTH] = walk_current.meta;
    if (walk_current.multicast) begin
      walk_copy.queue_number = QUEUE_WIDTH'({port, walk_current.class_number});
      walk_copy.first = walk_first;
      walk_copy.last = remaining == 16'd0;
      walk_copy.descriptor[DESC_SINGLE_BIT] = walk_first & (remaining == 16'd0) & ~discard;
      walk_copy.descriptor[DESC_EDIT_LSB +: EDIT_WIDTH] = walk_current.edit + EDIT_WIDTH'(port);
    end else begin
      walk_copy.queue_number = walk_current.queue_number;
      walk_copy.first = 1'b1;
      walk_copy.last = 1'b1;
      walk_copy.descriptor[DESC_SINGLE_BIT] = ~discard;
      walk_copy.descriptor[DESC_EDIT_LSB +: EDIT_WIDTH] = walk_current.edit;
    end
    if (discard) begin
      walk_copy.queue_number = '0;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      walk_valid <= 1'b0;
    end else if (walk_active) begin
      walk_valid <= walk_current.multicast & (remaining != 16'd0);
    end
  end

  always_comb begin
    walk_next = walk_current;
    walk_next.bitmap = remaining;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      walk_packet <= '0;
    end else if (walk_active) begin
      walk_packet <= walk_next;
    end
  end

  // copy output with a skid register, so that copy_ready only steers the
  // two registers and never reaches the walk
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      output_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (skid_valid) begin
        if (copy_ready) begin
          skid_valid <= 1'b0;
        end
      end else if (walk_active & output_valid & ~copy_ready) begin
        skid_valid <= 1'b1;
      end
      if (!output_valid | copy_ready) begin
        output_valid <= skid_valid | walk_active;
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      output_copy <= '0;
      skid_copy <= '0;
    end else begin
      if (!output_valid | copy_ready) begin
        output_copy <= skid_valid ? skid_copy : walk_copy;
      end
      if (walk_active & output_valid & ~copy_ready) begin
        skid_copy <= walk_copy;
      end
    end
  end

  assign copy_valid = output_valid;
  assign copy_queue = output_copy.queue_number;
  assign copy_descriptor = output_copy.descriptor;
  assign copy_no_drop = output_copy.no_drop;
  assign copy_first = output_copy.first;
  assign copy_last = output_copy.last;
  assign copy_discard = output_copy.discard;

  // events
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      discard_event <= 1'b0;
      bad_queue_event <= 1'b0;
    end else begin
      discard_event <= output_valid & copy_ready & output_copy.discard;
      bad_queue_event <= output_valid & copy_ready & output_copy.bad_queue;
    end
  end

endmodule
