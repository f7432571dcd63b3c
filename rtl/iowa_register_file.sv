module iowa_register_file
  import iowa_pkg::*;
#(
  parameter int NUM_QUEUES = 144,
  localparam int QUEUE_WIDTH = $clog2(NUM_QUEUES),
  localparam int SELECT_WIDTH = 16 + (NUM_QUEUES + 15) / 16
) (
  input  logic                    clk,
  input  logic                    reset_n,
  output logic                    core_running,

  // requests from the register port
  input  logic                    write_request,
  input  logic [13:0]             write_address,
  input  logic [31:0]             write_data,
  output logic                    write_active,
  output logic                    write_done,
  output logic                    write_error,
  input  logic                    read_request,
  input  logic [13:0]             read_address,
  output logic                    read_active,
  output logic                    read_done,
  output logic                    read_error,
  output logic [31:0]             read_data,

  // control and status
  output logic                    enq_enable,
  input  logic                    init_done,
  input  logic [11:0]             free_slots,

  // counter and error events
  input  logic                    enq_accepted,
  input  logic                    copy_admitted,
  input  logic                    copy_dropped,
  input  logic                    discard_event,
  input  logic                    response_descriptor,
  input  logic                    response_empty,
  input  logic                    free_taken,
  input  logic                    bad_queue_event,
  input  logic                    bad_request,

  // profiles and queue windows
  output logic [8*COUNT_WIDTH-1:0] desc_limit,
  output logic [8*BYTES_WIDTH-1:0] byte_limit,
  output logic                    profile_write,
  output logic [SELECT_WIDTH-1:0] profile_select,
  output logic [2:0]              profile_value,
  output logic                    state_read,
  output logic [QUEUE_WIDTH-1:0]  state_queue,
  input  logic [2:0]              state_profile,
  input  logic [COUNT_WIDTH-1:0]  state_count,
  input  logic [BYTES_WIDTH-1:0]  state_bytes,

  // group-table window
  output logic                    group_request,
  output logic                    group_write,
  output logic [9:0]              group_index,
  output logic [31:0]             group_write_data,
  input  logic [31:0]             group_read_data
);

  localparam int NUM_COUNTERS = 7;
  localparam logic [15:0] ID_CODE = 16'h494F;

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    WAIT,
    CAPTURE
  } state_t;

  // low from the edge that resets the core until one cycle after it ends,
  // and sampled on axi_clk as plain data
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      core_running <= 1'b0;
    end else begin
      core_running <= 1'b1;
    end
  end

  state_t      state;
  logic        operation_write;
  logic [13:0] operation_address;
  logic [SELECT_WIDTH-1:0] write_select;
  logic [SELECT_WIDTH-1:0] operation_select;
  logic [31:0] operation_data;

  logic        take_write;
  logic        take_read;

  assign take_write = (state == IDLE) & write_request & ~write_active;
  assign take_read = (state == IDLE) & read_request & ~read_active & ~take_write;

  // address decode
  logic [3:0]  region;
  logic [9:0]  index;
  logic        queue_in_range;
  logic        plain_region;
  logic        queue_region;
  logic        group_region;
  logic        named_plain;
  logic        profile_register;
  logic [2:0]  profile_number;
  logic        address_error;

  assign region = operation_address[13:10];
  assign index = operation_address[9:0];
  assign queue_in_range = index < 10'(NUM_QUEUES);
  assign plain_region = region == 4'd0;
  assign queue_region = (region == 4'd1) | (region == 4'd2) | (region == 4'd3);
  assign group_region = region == 4'd4;
  assign profile_register = index[9:4] == 6'h04;
  assign profile_number = index[3:1];
  assign named_plain = (index <= 10'd10) | profile_register;
  assign address_error = ~((plain_region & named_plain) | (queue_region & queue_in_range) | group_region);

  // operation sequence
  logic execute_write;
  logic execute_read;
  logic window_read;
  logic operation_complete;

  assign execute_write = (state == EXECUTE) & operation_write;
  assign execute_read = (state == EXECUTE) & ~operation_write;
  assign window_read = ~address_error & (queue_region | group_region);
  assign operation_complete = execute_write | (execute_read & ~window_read) | (state == CAPTURE);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (take_write | take_read) begin
            state <= EXECUTE;
          end
        end
        EXECUTE: begin
          state <= execute_read & window_read ? WAIT : IDLE;
        end
        WAIT: begin
          state <= CAPTURE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // the whole request is copied at the one edge that takes it
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      operation_write <= 1'b0;
      operation_address <= '0;
    end else if (take_write) begin
      operation_write <= 1'b1;
      operation_address <= write_address;
    end else if (take_read) begin
      operation_write <= 1'b0;
      operation_address <= read_address;
    end
  end

  // a profile write reaches its queue through the decoded queue number
  iowa_queue_decode #(.NUM_QUEUES(NUM_QUEUES)) u_write_decode (
    .queue(write_address[QUEUE_WIDTH-1:0]),
    .select(write_select)
  );

  always_ff @(posedge clk) begin
    if (take_write) begin
      operation_select <= write_select;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      operation_data <= '0;
    end else if (take_write) begin
      operation_data <= write_data;
    end
  end

  // handshake with the register port
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_active <= 1'b0;
      write_done <= 1'b0;
      write_error <= 1'b0;
      read_active <= 1'b0;
      read_done <= 1'b0;
      read_error <= 1'b0;
    end else begin
      if (take_write) begin
        write_active <= 1'b1;
      end else if (write_done & ~write_request) begin
        write_active <= 1'b0;
      end
      if (take_read) begin
        read_active <= 1'b1;
      end else if (read_done & ~read_request) begin
        read_active <= 1'b0;
      end

      if (operation_complete & operation_write) begin
        write_done <= 1'b1;
        write_error <= address_error;
      end else if (write_done & ~write_request) begin
        write_done <= 1'b0;
      end
      if (operation_complete & ~operation_write) begin
        read_done <= 1'b1;
        read_error <= address_error;
      end else if (read_done & ~read_request) begin
        read_done <= 1'b0;
      end
    end
  end

  // register writes
  logic plain_write;
  logic control_write;
  (* keep *) logic error_write;
  logic desc_limit_write;
  logic byte_limit_write;

  assign plain_write = execute_write & plain_region;
  assign control_write = plain_write & (index == 10'd1);
  assign error_write = plain_write & (index == 10'd3);
  assign desc_limit_write = plain_write & profile_register & ~index[0];
  assign byte_limit_write = plain_write & profile_register & index[0];

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      enq_enable <= 1'b0;
    end else if (control_write) begin
      enq_enable <= operation_data[0];
    end
  end

  logic [COUNT_WIDTH-1:0] desc_limits [NUM_PROFILES];
  logic [BYTES_WIDTH-1:0] byte_limits [NUM_PROFILES];

  for (genvar profile = 0; profile < NUM_PROFILES; profile++) begin : g_profile
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        desc_limits[profile] <= COUNT_WIDTH'(NUM_SLOTS);
        byte_limits[profile] <= {BYTES_WIDTH{1'b1}};
      end else begin
        if (desc_limit_write & (profile_number == 3'(profile))) begin
          desc_limits[profile] <= operation_data[COUNT_WIDTH-1:0];
        end
        if (byte_limit_write & (profile_number == 3'(profile))) begin
          byte_limits[profile] <= operation_data[BYTES_WIDTH-1:0];
        end
      end
    end

    assign desc_limit[COUNT_WIDTH*profile +: COUNT_WIDTH] = desc_limits[profile];
    assign byte_limit[BYTES_WIDTH*profile +: BYTES_WIDTH] = byte_limits[profile];
  end

  // events are registered before they reach the counters
  logic [NUM_COUNTERS-1:0] count_event;
  logic [1:0]              error_event;
  logic [31:0]             counters [NUM_COUNTERS];
  logic [1:0]              error_flags;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      count_event <= '0;
      error_event <= '0;
    end else begin
      count_event <= {free_taken, response_empty, response_descriptor, discard_event, copy_dropped, copy_admitted, enq_accepted};
      error_event <= {bad_request, bad_queue_event};
    end
  end

  for (genvar counter = 0; counter < NUM_COUNTERS; counter++) begin : g_counter
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        counters[counter] <= '0;
      end else if (count_event[counter]) begin
        counters[counter] <= counters[counter] + 32'd1;
      end
    end
  end

  // a flag set by hardware in the cycle of a clearing write stays set
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      error_flags <= '0;
    end else begin
      error_flags <= (error_flags & ~({2{error_write}} & operation_data[1:0])) | error_event;
    end
  end

  // queue windows and the group table
  assign profile_write = execute_write & (region == 4'd1) & queue_in_range;
  assign profile_select = operation_select;
  assign profile_value = operation_data[2:0];
  assign state_read = execute_read & queue_region & queue_in_range;
  assign state_queue = index[QUEUE_WIDTH-1:0];
  assign group_request = (state == EXECUTE) & group_region;
  assign group_write = operation_write;
  assign group_index = index;
  assign group_write_data = operation_data;

  // read data
  logic [31:0] plain_data;
  logic [31:0] window_data;

  always_comb begin
    plain_data = '0;
    if (profile_register) begin
      if (index[0]) begin
        plain_data[BYTES_WIDTH-1:0] = byte_limits[profile_number];
      end else begin
        plain_data[COUNT_WIDTH-1:0] = desc_limits[profile_number];
      end
    end else begin
      case (index[3:0])
        4'd0: plain_data = {ID_CODE, 16'(NUM_QUEUES)};
        4'd1: plain_data[0] = enq_enable;
        4'd2: plain_data = {4'd0, free_slots, 15'd0, init_done};
        4'd3: plain_data[1:0] = error_flags;
        4'd4: plain_data = counters[0];
        4'd5: plain_data = counters[1];
        4'd6: plain_data = counters[2];
        4'd7: plain_data = counters[3];
        4'd8: plain_data = counters[4];
        4'd9: plain_data = counters[5];
        4'd10: plain_data = counters[6];
        default: plain_data = '0;
      endcase
    end
  end

  always_comb begin
    case (region)
      4'd1: window_data = {29'd0, state_profile};
      4'd2: window_data = {{(32-COUNT_WIDTH){1'b0}}, state_count};
      4'd3: window_data = {{(32-BYTES_WIDTH){1'b0}}, state_bytes};
      default: window_data = group_read_data;
    endcase
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_data <= '0;
    end else if (operation_complete & ~operation_write) begin
      if (address_error) begin
        read_data <= '0;
      end else if (state == CAPTURE) begin
        read_data <= window_data;
      end else begin
        read_data <= plain_data;
      end
    end
  end

  assert property (@(posedge clk) disable iff (reset_n !== 1'b1) profile_write |-> profile_select == SELECT_WIDTH'(queue_select_of(9'(index[QUEUE_WIDTH-1:0]))));

endmodule
