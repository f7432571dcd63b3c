--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -169,7 +169,7 @@
 ``0x0000``                  ID              RO    [31:16] 0x494F, [15:0] NUM_QUEUES
 ``0x0004``                  CONTROL         RW    [0] ENQ_ENABLE (0): 1 lets ``enq_ready`` rise
 ``0x0008``                  STATUS          RO    [0] INIT_DONE (0): the copy-count memory has been cleared after reset; [27:16] FREE_SLOTS (2,048): descriptor slots not holding an admitted copy
-``0x000C``                  ERROR           W1C   [0] BAD_QUEUE (0): a unicast descriptor named a queue at or above NUM_QUEUES; [1] BAD_REQUEST (0): a request named a queue at or above NUM_QUEUES; [2] reserved, reads 0
+``0x000C``                  ERROR           W1C   [0] BAD_QUEUE (0): a unicast descriptor named a queue at or above NUM_QUEUES; [1] BAD_REQUEST (0): a request named a queue at or above NUM_QUEUES; [2] UNDERFLOW (0): a copy left while its packet's copy count was already zero
 ``0x0010``                  ENQ_COUNT       RO    descriptors taken on ``enq_``
 ``0x0014``                  ADMIT_COUNT     RO    copies admitted
 ``0x0018``                  DROP_COUNT      RO    copies dropped by admission
@@ -185,7 +185,7 @@
 ``0x4000 + 4g``             GROUP           RW    group table entry g, g = 0 to 1,023: [15:0] port bitmap, [31:16] edit base (not reset)
 ==========================  ==============  ====  ============================================================
 
-ERROR bits are set by hardware and cleared by writing 1 to them. A bit set by hardware in the same cycle as a clearing write stays set. Bit 2 is reserved for a copy-count underflow flag and reads 0 in this revision. The counters are 32 bits wide, wrap, and are cleared by ``rst_n`` alone.
+ERROR bits are set by hardware and cleared by writing 1 to them. A bit set by hardware in the same cycle as a clearing write stays set. UNDERFLOW is set when a copy of a packet that made several copies leaves and the packet's copy count is already zero, which only a handle sent again while live can cause. A departure of a packet whose copies are still being issued is counted apart until the packet's last copy has been judged, and never sets it. UNDERFLOW reads 1 from the third cycle after the count check of the departure that set it, since that check passes two registers on its way from the copy-count memory to the register file. The counters are 32 bits wide, wrap, and are cleared by ``rst_n`` alone.
 
 A group-table write takes effect for lookups made after it has reached the table. A packet taken on ``enq_`` between the write's address handshake and its response may see the old entry or the new one, never a mix. A packet taken after the response sees the new entry.
 
@@ -224,8 +224,9 @@
 ================================================  ======================  ====================
 event of a copy written in T into an empty queue  ``event_valid`` in T+1  ``event_valid`` in T
 that copy is visible to a request taken in        T+1 or later            T or later
+``ERROR`` bit 2                                   reserved, reads 0       UNDERFLOW
 ================================================  ======================  ====================
 
 In A1 an event and a response with ``deq_rsp_last`` at 1 can name the same queue in the same cycle, which A0 never does. The scheduler's rule above then keeps the queue marked.
 
-A check that holds A1 to the A0 rules sees every event one cycle early, which happens in every testbench run. The multicast, hazards and backpressure runs also get copies that A0 answers empty. The testbench judges A1 by the A1 rules when it is started with ``+a1``, and its hazards run then adds the cases of A1.
+A check that holds A1 to the A0 rules sees every event one cycle early, which happens in every testbench run. The multicast, hazards and backpressure runs also get copies that A0 answers empty. No A0 run sends a handle twice, so UNDERFLOW stays 0 in all of them. The testbench judges A1 by the A1 rules when it is started with ``+a1``, and its hazards and errors runs then add the cases of A1.
--- a/rtl/iowa_copy_count.sv
+++ b/rtl/iowa_copy_count.sv
@@ -28,7 +28,8 @@
   output logic [HANDLE_WIDTH-1:0] count_free_handle,
 
   output logic [3:0]              queue_full,
-  output logic [1:0]              pending
+  output logic [1:0]              pending,
+  output logic                    underflow
 );
 
   localparam int WRITE_DEPTH = 4;
@@ -298,16 +299,29 @@
     end
   end
 
-  // kept for the underflow flag of the respin
+  // a departure that B6 counts never reaches CD, so every zero read here is an underflow; the
+  // register file's flag lies at the far end of the core, so the pulse takes two registers to
+  // reach it, one here and one on the way
   assign count_read_zero = count_valid && count_value == '0;
 
+  logic underflow_seen;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      underflow_seen <= 1'b0;
+      underflow <= 1'b0;
+    end else begin
+      underflow_seen <= count_read_zero;
+      underflow <= underflow_seen;
+    end
+  end
+
   assign count_after = count_value - 1'b1;
   assign count_free = count_valid && count_after == '0;
   assign count_free_handle = count_handle;
 
   assign pending = 2'(read5_valid) + 2'(count_valid);
 
-  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !count_read_zero);
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1) enqueue_valid && !enqueue_first |-> record_open && record_handle == enqueue_handle);
 
 endmodule
--- a/rtl/iowa_mqm.sv
+++ b/rtl/iowa_mqm.sv
@@ -165,6 +165,7 @@
   logic                        response_descriptor;
   logic                        response_empty;
   logic                        bad_request;
+  logic                        underflow;
 
   iowa_queue_manager #(
     .NUM_QUEUES(NUM_QUEUES)
@@ -210,7 +211,8 @@
     .copy_dropped(copy_dropped),
     .response_descriptor(response_descriptor),
     .response_empty(response_empty),
-    .bad_request(bad_request)
+    .bad_request(bad_request),
+    .underflow(underflow)
   );
 
   // register file
@@ -258,6 +260,7 @@
     .free_taken(free_valid & free_ready),
     .bad_queue_event(bad_queue_event),
     .bad_request(bad_request),
+    .underflow(underflow),
     .desc_limit(desc_limit),
     .byte_limit(byte_limit),
     .profile_write(profile_write),
--- a/rtl/iowa_queue_manager.sv
+++ b/rtl/iowa_queue_manager.sv
@@ -56,7 +56,8 @@
   output logic                   copy_dropped,
   output logic                   response_descriptor,
   output logic                   response_empty,
-  output logic                   bad_request
+  output logic                   bad_request,
+  output logic                   underflow
 );
 
   // queue-file ports
@@ -358,7 +359,8 @@
     .count_free(count_free),
     .count_free_handle(count_free_handle),
     .queue_full(count_queue_full),
-    .pending(count_pending)
+    .pending(count_pending),
+    .underflow(underflow)
   );
 
   iowa_free_fifo u_free_fifo (
--- a/rtl/iowa_register_file.sv
+++ b/rtl/iowa_register_file.sv
@@ -38,6 +38,7 @@
   input  logic                    free_taken,
   input  logic                    bad_queue_event,
   input  logic                    bad_request,
+  input  logic                    underflow,
 
   // profiles and queue windows
   output logic [8*COUNT_WIDTH-1:0] desc_limit,
@@ -267,6 +268,7 @@
   logic [1:0]              error_event;
   logic [31:0]             counters [NUM_COUNTERS];
   logic [1:0]              error_flags;
+  logic                    underflow_flag;
 
   always_ff @(posedge clk or negedge reset_n) begin
     if (!reset_n) begin
@@ -297,6 +299,15 @@
     end
   end
 
+  // the underflow pulse comes registered from the copy-count unit, as the other flags' events are
+  always_ff @(posedge clk or negedge reset_n) begin
+    if (!reset_n) begin
+      underflow_flag <= 1'b0;
+    end else begin
+      underflow_flag <= (underflow_flag & ~(error_write & operation_data[2])) | underflow;
+    end
+  end
+
   // queue windows and the group table
   assign profile_write = execute_write & (region == 4'd1) & queue_in_range;
   assign profile_select = operation_select;
@@ -325,7 +336,7 @@
         4'd0: plain_data = {ID_CODE, 16'(NUM_QUEUES)};
         4'd1: plain_data[0] = enq_enable;
         4'd2: plain_data = {4'd0, free_slots, 15'd0, init_done};
-        4'd3: plain_data[1:0] = error_flags;
+        4'd3: plain_data[2:0] = {underflow_flag, error_flags};
         4'd4: plain_data = counters[0];
         4'd5: plain_data = counters[1];
         4'd6: plain_data = counters[2];
--- a/tb/iowa_mqm_tb.sv
+++ b/tb/iowa_mqm_tb.sv
@@ -842,6 +842,7 @@
     int admitted;
     int dropped;
     int open;
+    int unsigned value;
     wait_cycles(16);
     m.count_copies(admitted, dropped, open);
     $display("counters: enq %0d, admitted %0d, dropped %0d, discarded %0d, dequeued %0d, empty %0d, freed %0d",
@@ -855,6 +856,7 @@
     read_expect(EMPTY_COUNT_ADDR, m.empty_log.size(), "EMPTY_COUNT");
     read_expect(FREE_COUNT_ADDR, m.free_log.size(), "FREE_COUNT");
     read_expect(STATUS_ADDR, (NUM_SLOTS << 16) | 1, "STATUS after drain");
+    reg_read(ERROR_ADDR, value);
     if (open > 0)
       m.fail($sformatf("%0d copies left undecided after the drain", open));
   endtask
--- a/tb/iowa_mqm_tests.svh
+++ b/tb/iowa_mqm_tests.svh
@@ -342,6 +342,19 @@
     wait_until(e + 24);
   endtask
 
+  // underflow_open_packet: copies for 15 ports, and the first copy's queue named every second cycle
+  // from the cycle after its event, so that it leaves while the walk is still open
+  task automatic underflow_open_packet();
+    int e;
+    wait_walk_idle();
+    e = cycle + 4;
+    enq_plan[e] = descriptor(1, 24, 700, 6, 15, 0, 0);
+    for (int i = 0; i < 7; i++)
+      req_plan[e + 8 + 2 * i] = 6;
+    wait_until(e + 40);
+    read_expect(ERROR_ADDR, 0, "ERROR after departures of an open packet");
+  endtask
+
   // three packets of two copies each in flight at once; their queues are named in turn, each every
   // second cycle, so every head comes from a link return and copies of one packet leave back to back
   task automatic three_handle_case(int offset, int class_number);
@@ -401,6 +414,7 @@
       for (int i = 0; i < 4; i++)
         a1_b8_over_hu(NUM_QUEUES - 6 + i % 2, i >= 2);
       event_and_last_same_cycle(NUM_QUEUES - 4);
+      underflow_open_packet();
     end
 
     // random soak of a few queues with a scheduler that may run ahead
@@ -1096,6 +1110,28 @@
     check_counters();
   endtask
 
+  // the same handle sent twice while its first packet's copies wait: the second close writes the
+  // count afresh, so the third of the four departures finds it at zero
+  task automatic forced_underflow(int g);
+    bit [63:0] first;
+    bit [63:0] second;
+    int c;
+    sched_on = 0;
+    first = descriptor(1, g, 100, 4, 15, 0, 0);
+    second = first;
+    second[24:11] = 14'd120;
+    m.forced[first[10:0]] = 1;
+    enq_fifo.push_back(first);
+    enq_fifo.push_back(second);
+    wait_walk_idle();
+    wait_cycles(8);
+    c = cycle + 4;
+    for (int i = 0; i < 4; i++)
+      req_plan[c + 2 * i] = 8 * (5 + i % 2) + 4;
+    m.flag_last[2] = c + 11;
+    wait_until(c + 40);
+  endtask
+
   task automatic test_errors();
     int c;
     int unsigned value;
@@ -1184,4 +1220,28 @@
     drain(3000);
     read_expect(ERROR_ADDR, 0, "ERROR after pruned packets");
     check_counters();
+
+    // UNDERFLOW: set, cleared by a write of one to its own bit, kept by axi_rst_n and cleared by rst_n
+    if (m.a1) begin
+      set_group(43, (1 << 5) | (1 << 6), 'h0030);
+      wait_cycles(12);
+      m.resync();
+      forced_underflow(43);
+      read_expect(ERROR_ADDR, 4, "ERROR after a forced underflow");
+      reg_write(ERROR_ADDR, 3);
+      read_expect(ERROR_ADDR, 4, "ERROR after writing 1 to BAD_QUEUE and BAD_REQUEST");
+      reg_write(ERROR_ADDR, 4);
+      wait_cycles(8);
+      read_expect(ERROR_ADDR, 0, "ERROR after clearing UNDERFLOW");
+      forced_underflow(43);
+      read_expect(ERROR_ADDR, 4, "ERROR after a second forced underflow");
+      axi_pulse(next_axi_tick() + 2);
+      recover(0, 0);
+      read_expect(ERROR_ADDR, 4, "ERROR after axi_rst_n alone");
+      core_pulse(cycle + 3);
+      recover(1, 5);
+      read_expect(ERROR_ADDR, 0, "ERROR after rst_n");
+      drain(2000);
+      check_counters();
+    end
   endtask
--- a/tb/iowa_ref_model.sv
+++ b/tb/iowa_ref_model.sv
@@ -370,10 +370,13 @@
     int purged_admitted;
     int purged_dropped;
 
-    // error flag history: BAD_QUEUE, BAD_REQUEST
-    int flag_last[2];
-    int clear_lo[2];
-    int clear_hi[2];
+    // error flag history: BAD_QUEUE, BAD_REQUEST, UNDERFLOW
+    int flag_last[3];
+    int clear_lo[3];
+    int clear_hi[3];
+
+    // handles that the bench sends again while live, to force a copy-count underflow
+    bit forced[NUM_HANDLES];
 
     int reset_end;
     int ready_seen;
@@ -437,8 +440,10 @@
         byte_limit[p].set_reset(BYTE_LIMIT_RESET);
       end
       control.set_reset(0);
-      for (int h = 0; h < NUM_HANDLES; h++)
+      for (int h = 0; h < NUM_HANDLES; h++) begin
         live[h] = null;
+        forced[h] = 0;
+      end
       issued.delete();
       issue_base = next_order;
       decide_order = next_order;
@@ -456,7 +461,7 @@
       discard_log.delete();
       purged_admitted = 0;
       purged_dropped = 0;
-      for (int b = 0; b < 2; b++) begin
+      for (int b = 0; b < 3; b++) begin
         flag_last[b] = -FAR;
         clear_lo[b] = -FAR;
         clear_hi[b] = -FAR;
@@ -611,7 +616,7 @@
       p.data = data;
       p.taken = now;
       enq_log.push_back('{now + 1, now + 4});
-      if (live[handle] != null)
+      if (live[handle] != null && !forced[handle])
         fail($sformatf("bench fault: handle %0d sent while live", handle));
       live[handle] = p;
 
@@ -996,6 +1001,12 @@
         fail($sformatf("handle %0d returned on free_ but not held by the block", handle));
         return 0;
       end
+      // a handle sent twice comes back once, when the count of the second packet runs out
+      if (forced[handle]) begin
+        forced[handle] = 0;
+        live[handle] = null;
+        return 1;
+      end
       for (int i = 0; i < p.copies.size(); i++) begin
         copy_c d;
         d = p.copies[i];
@@ -1250,7 +1261,7 @@
       if (op.strobe != 4'hF)
         return;
       if (addr == ERROR_ADDR) begin
-        for (int b = 0; b < 2; b++)
+        for (int b = 0; b < 3; b++)
           if (op.data[b]) begin
             clear_lo[b] = now;
             clear_hi[b] = FAR;
@@ -1269,7 +1280,7 @@
       if (op.strobe != 4'hF)
         return;
       if (addr == ERROR_ADDR) begin
-        for (int b = 0; b < 2; b++)
+        for (int b = 0; b < 3; b++)
           if (op.data[b])
             clear_hi[b] = now;
         return;
@@ -1292,7 +1303,7 @@
         return;
       end
       if (addr == ERROR_ADDR) begin
-        for (int b = 0; b < 2; b++)
+        for (int b = 0; b < 3; b++)
           if (op.data[b])
             clear_hi[b] = FAR;
         return;
@@ -1378,19 +1389,22 @@
           fail($sformatf("STATUS.FREE_SLOTS reads %0d, expected %0d to %0d", value[27:16],
                          NUM_SLOTS - held_hi, NUM_SLOTS - held_lo));
       end else if (addr == ERROR_ADDR) begin
-        if (value & ~32'h3)
+        if (value & ~(a1 ? 32'h7 : 32'h3))
           fail($sformatf("ERROR reads 0x%08h with reserved or unnamed bits set", value));
         // a flag set after the last clearing write must read 1, and one cleared after the last event 0
-        for (int b = 0; b < 2; b++) begin
+        for (int b = 0; b < (a1 ? 3 : 2); b++) begin
           bit must_set;
           bit must_clear;
+          string flag;
+          string cause;
+          flag = (b == 2) ? "UNDERFLOW" : b ? "BAD_REQUEST" : "BAD_QUEUE";
+          cause = (b == 2) ? "forced copy-count underflow" : "queue number at or above NUM_QUEUES";
           must_set = flag_last[b] > -FAR && flag_last[b] + 40 < lo && clear_hi[b] < flag_last[b];
           must_clear = flag_last[b] == -FAR || (flag_last[b] + 40 < clear_lo[b] && clear_hi[b] < lo);
           if (must_set && !value[b])
-            fail($sformatf("ERROR.%s clear after a queue number at or above NUM_QUEUES", b ? "BAD_REQUEST" : "BAD_QUEUE"));
+            fail($sformatf("ERROR.%s clear after a %s", flag, cause));
           if (must_clear && value[b])
-            fail($sformatf("ERROR.%s set with no queue number at or above NUM_QUEUES since it was cleared",
-                           b ? "BAD_REQUEST" : "BAD_QUEUE"));
+            fail($sformatf("ERROR.%s set with no %s since it was cleared", flag, cause));
         end
       end else if (addr >= ENQ_COUNT_ADDR && addr <= FREE_COUNT_ADDR) begin
         int admitted;
