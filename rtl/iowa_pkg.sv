package iowa_pkg;

  // stored packets and descriptor slots
  localparam int HANDLE_WIDTH = 11;
  localparam int SLOT_WIDTH = 11;
  localparam int NUM_SLOTS = 2048;
  localparam int NUM_HANDLES = 2048;
  localparam int NUM_PORTS = 16;
  localparam int NUM_CLASSES = 8;
  localparam int NUM_PROFILES = 8;
  localparam int NUM_GROUPS = 1024;

  // counts
  localparam int LENGTH_WIDTH = 14;
  localparam int COUNT_WIDTH = 12;
  localparam int BYTES_WIDTH = 25;
  localparam int COPIES_WIDTH = 5;

  // enq_data fields
  localparam int ENQ_HANDLE_LSB = 0;
  localparam int ENQ_LENGTH_LSB = 11;
  localparam int ENQ_CLASS_LSB = 25;
  localparam int ENQ_INGRESS_LSB = 28;
  localparam int ENQ_MULTICAST_BIT = 32;
  localparam int ENQ_TARGET_LSB = 33;
  localparam int ENQ_TARGET_WIDTH = 10;
  localparam int ENQ_EDIT_LSB = 43;
  localparam int EDIT_WIDTH = 16;
  localparam int ENQ_META_LSB = 59;
  localparam int META_WIDTH = 3;
  localparam int ENQ_HAIRPIN_BIT = 62;
  localparam int ENQ_NO_DROP_BIT = 63;

  // per-copy descriptor fields
  localparam int DESC_WIDTH = 48;
  localparam int DESC_HANDLE_LSB = 0;
  localparam int DESC_LENGTH_LSB = 11;
  localparam int DESC_CLASS_LSB = 25;
  localparam int DESC_SINGLE_BIT = 28;
  localparam int DESC_EDIT_LSB = 29;
  localparam int DESC_META_LSB = 45;

  // group table entry fields
  localparam int GROUP_BITMAP_LSB = 0;
  localparam int GROUP_EDIT_BASE_LSB = 16;

  // a decoded queue number as iowa_queue_decode gives it, for assertions
  function automatic logic [47:0] queue_select_of(input logic [8:0] queue);
    queue_select_of = '0;
    queue_select_of[queue[3:0]] = 1'b1;
    queue_select_of[16 + queue[8:4]] = 1'b1;
  endfunction

endpackage
