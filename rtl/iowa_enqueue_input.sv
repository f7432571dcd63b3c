module iowa_enqueue_input (
  input  logic        clk,
  input  logic        reset_n,

  input  logic        enq_valid,
  output logic        enq_ready,
  input  logic [63:0] enq_data,

  input  logic        enqueue_credit,
  input  logic        init_done,
  input  logic        enq_enable,

  output logic        entry_valid,
  output logic [63:0] entry_data,
  input  logic        entry_take,

  output logic        enq_accepted
);

  logic        input_valid;
  logic [63:0] input_data;
  logic [1:0]  skid_valid;
  logic [63:0] skid_data [2];

  logic        accept;
  logic        take_skid;
  logic        take_input;
  logic        push_input;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic [1:0]  held_next;

  assign accept = enq_valid & enq_ready;
  assign enq_accepted = accept;

  // oldest entry first
  assign entry_valid = skid_valid[0] | input_valid;
  assign entry_data = skid_valid[0] ? skid_data[0] : input_data;

  assign take_skid = entry_take & skid_valid[0];
  assign take_input = entry_take & ~skid_valid[0];

  // the input register always empties, into the skid buffer if not taken
  assign push_input = input_valid & ~take_input;

  assign skid_count = {1'b0, skid_valid[0]} + {1'b0, skid_valid[1]};
  assign skid_count_next = skid_count - {1'b0, take_skid} + {1'b0, push_input};
  assign held_next = skid_count_next + {1'b0, accept};

  // input register
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      input_data <= '0;
    end else if (accept) begin
      input_data <= enq_data;
    end
  end

  // skid buffer
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      skid_valid <= 2'b00;
    end else begin
      case (skid_count_next)
        2'd0:    skid_valid <= 2'b00;
        2'd1:    skid_valid <= 2'b01;
        default: skid_valid <= 2'b11;
      endcase
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      skid_data[0] <= '0;
      skid_data[1] <= '0;
    end else begin
      if (take_skid) begin
        skid_data[0] <= skid_valid[1] ? skid_data[1] : input_data;
        skid_data[1] <= input_data;
      end else if (push_input) begin
        if (skid_valid[0]) begin
          skid_data[1] <= input_data;
        end else begin
          skid_data[0] <= input_data;
        end
      end
    end
  end

  // a descriptor accepted now needs room for itself once the input register
  // has moved on, so ready stays high only while at most one is held
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      enq_ready <= 1'b0;
    end else begin
      enq_ready <= (held_next <= 2'd1) & enqueue_credit & init_done & enq_enable;
    end
  end

endmodule
