--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -88,7 +88,7 @@
 ``event_queue``   out  Q-bit queue number
 ================  ===  ==============================================================
 
-When a copy is written in cycle T into a queue that held no descriptor at the start of cycle T, ``event_valid`` is high for one cycle in cycle T+1 with that queue's number. There is no ready: at most one queue becomes non-empty per cycle.
+When a copy is written in cycle T into a queue that held no descriptor at the start of cycle T, ``event_valid`` is high for one cycle in cycle T with that queue's number. There is no ready: at most one queue becomes non-empty per cycle.
 
 Dequeue requests (``deq_req_``) and responses (``deq_rsp_``)
 ------------------------------------------------------------
@@ -108,7 +108,7 @@
 
 A request is taken in each cycle R in which ``deq_req_valid`` and ``deq_req_ready`` are both high, and its response is presented in cycle R+5 exactly. Requests may be made in every cycle. A queue must not be named in two consecutive cycles, because its head is rewritten from the link memory only two cycles after a dequeue. A request for the queue that the request of the previous cycle named gets an empty response and leaves the queue unchanged. ``deq_req_ready`` comes from a register and is low while ``rst_n`` is asserted, until ``STATUS.INIT_DONE``, and while the free FIFO could not take every handle that the pipelines may still deliver. There is no ready on the response, because the scheduler asks only for what it can take.
 
-A request taken in cycle R returns the oldest copy of its queue that no earlier request has returned, among the copies that are visible to it. A copy written in cycle T is visible to the request if the queue held another descriptor at the start of cycle T and R is T or later, or if the queue was empty at the start of cycle T and R is T+1 or later. When no copy is visible, the response has ``deq_rsp_empty`` at 1. A request for queue ``NUM_QUEUES`` or above gets an empty response with ``deq_rsp_last`` at 1 and sets ``ERROR.BAD_REQUEST``.
+A request taken in cycle R returns the oldest copy of its queue that no earlier request has returned, among the copies that are visible to it. A copy written in cycle T is visible to the request if R is T or later, whether or not the queue was empty at the start of cycle T. When no copy is visible, the response has ``deq_rsp_empty`` at 1. A request for queue ``NUM_QUEUES`` or above gets an empty response with ``deq_rsp_last`` at 1 and sets ``ERROR.BAD_REQUEST``.
 
 ``deq_rsp_last`` is valid on every response, empty ones included. It is 1 when the queue's descriptor count, taken after every copy written up to cycle R+4 and every request taken up to cycle R+3, is zero. ``deq_rsp_empty`` says only that this request found nothing. It never says that the queue is empty now. A scheduler keeps its set of non-empty queues as follows: an event sets the queue's bit, a response with ``deq_rsp_last`` at 1 clears it, and an event and a last flag for one queue in the same cycle leave the bit set. Kept so, the set never leaves a queue that holds a descriptor without its bit.
 
@@ -217,9 +217,15 @@
 Revision A1
 -----------
 
-The metal-only respin A1 changes two things that are seen at the ports. Everything else is as above.
+This text describes revision A1, the metal-only respin of A0. The two revisions differ in the rules below, and every other rule holds for both.
 
-A copy written in cycle T into a queue that held no descriptor at the start of cycle T raises ``event_valid`` in cycle T, not T+1. Such a copy is visible to a request taken in cycle T or later, whether or not the queue was empty, so a request taken in the cycle of the event finds it.
+================================================  ======================  ====================
+Rule                                              A0                      A1
+================================================  ======================  ====================
+event of a copy written in T into an empty queue  ``event_valid`` in T+1  ``event_valid`` in T
+that copy is visible to a request taken in        T+1 or later            T or later
+================================================  ======================  ====================
 
-``ERROR`` bit 2 becomes UNDERFLOW, set when a copy leaves and its stored packet's copy count is already zero. A departure of a packet whose copies are still being issued is counted apart until the packet's last copy has been judged, and never sets the flag. The bit is cleared by writing 1, like the others.
+In A1 an event and a response with ``deq_rsp_last`` at 1 can name the same queue in the same cycle, which A0 never does. The scheduler's rule above then keeps the queue marked.
 
+A check that holds A1 to the A0 rules sees every event one cycle early, which happens in every testbench run. The multicast, hazards and backpressure runs also get copies that A0 answers empty. The testbench judges A1 by the A1 rules when it is started with ``+a1``, and its hazards run then adds the cases of A1.
--- a/rtl/iowa_admission.sv
+++ b/rtl/iowa_admission.sv
@@ -288,7 +288,7 @@
     handoff_select <= enqueue_select;
   end
 
-  // hand-off and event registers, loaded at the end of EW
+  // hand-off register loaded at the end of EW, event register from the AD decision
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       handoff_valid <= 1'b0;
@@ -304,8 +304,8 @@
       handoff_was_single <= enqueue_admit && enqueue_was_single;
       handoff_queue <= enqueue_queue;
       handoff_slot <= enqueue_slot;
-      event_valid <= enqueue_admit && enqueue_was_empty;
-      event_queue <= enqueue_admit ? enqueue_queue : '0;
+      event_valid <= slot_take && ad_was_empty;
+      event_queue <= slot_take ? ad_queue : '0;
     end
   end
 
--- a/rtl/iowa_dequeue.sv
+++ b/rtl/iowa_dequeue.sv
@@ -130,7 +130,7 @@
   logic                   request_bad;
   logic                   repeated;
   (* keep *) logic        handoff_match;
-  logic                   hidden;
+  logic                   bypass_head;
   logic                   enqueue_match;
   logic                   bypass_enqueue;
   logic                   bypass_handoff;
@@ -169,11 +169,12 @@
   // still in the link memory, so it is answered empty
   assign repeated = stage2_valid && stage2_queue == request_held;
 
-  // hand-off register against the DQ queue: an empty queue written last cycle stays hidden (A0)
+  // hand-off register against the DQ queue: an empty queue written last cycle
+  // has no head yet, so the hand-off slot stands in for it
   assign handoff_match = handoff_valid && handoff_queue == request_held;
-  assign hidden = handoff_match && handoff_was_empty;
+  assign bypass_head = handoff_match && handoff_was_empty;
 
-  assign dequeue_allowed = request_loaded && !request_bad && !repeated && !hidden;
+  assign dequeue_allowed = request_loaded && !request_bad && !repeated;
   assign dequeue_pop = dequeue_allowed && !read_is_zero;
 
   // head and next bypasses: enqueue side (B8, then B2) over the link return (B1)
@@ -229,7 +230,7 @@
 
   always_ff @(posedge clk) begin
     stage2_bad <= request_bad;
-    stage2_slot <= read_head;
+    stage2_slot <= bypass_head ? handoff_slot : read_head;
     stage3_queue <= stage2_queue;
     stage3_bad <= stage2_bad;
     stage3_bank <= stage2_slot[1:0];
@@ -322,7 +323,7 @@
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1) bytes_write |-> bytes_write_select == SELECT_WIDTH'(queue_select_of(9'(stage4_queue))));
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(dequeue_pop && stage2_popped && stage2_queue == request_held));
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1) dequeue_allowed && bypass_handoff |-> read_is_two);
-  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) request_loaded && !request_bad && hidden |-> read_is_one);
+  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) request_loaded && !request_bad && bypass_head |-> read_is_one);
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1) dequeue_pop && bypass_link |-> !read_is_one);
   assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(bytes_write && stage3_popped && stage3_queue == stage4_queue));
 
--- a/tb/iowa_mqm_tests.svh
+++ b/tb/iowa_mqm_tests.svh
@@ -311,6 +311,37 @@
     wait_until(c + 20);
   endtask
 
+  // event_and_last_same_cycle: q holds one copy, a request for q in c empties it, and a copy written
+  // into q in c+5 raises its event with that response's last flag, so q must stay marked
+  task automatic event_and_last_same_cycle(int q);
+    int c;
+    enq_fifo.push_back(descriptor(0, q, 64, 0, 0, 0, 0));
+    wait_walk_idle();
+    c = cycle + 12;
+    req_plan[c] = q;
+    enq_plan[c - 2] = descriptor(0, q, 80, 0, 0, 0, 0);
+    wait_until(c + 12);
+    if (!m.scheduled[q])
+      m.fail($sformatf("event_and_last_same_cycle: queue %0d left the scheduler's set while it held a copy", q));
+    req_plan[cycle + 2] = q;
+    wait_until(cycle + 12);
+  endtask
+
+  // a1_b8_over_hu: X written into the empty q in T and Y in T+1, with a request for q taken in T, so
+  // that its pop in T+1 takes X from the hand-off register while B8 makes Y the head
+  task automatic a1_b8_over_hu(int q, bit second);
+    int e;
+    wait_walk_idle();
+    e = cycle + 4;
+    enq_plan[e] = descriptor(0, q, 64, 0, 0, 0, 0);
+    if (second)
+      enq_plan[e + 1] = descriptor(0, q, 80, 0, 0, 0, 0);
+    req_plan[e + 7] = q;
+    req_plan[e + 9] = q;
+    req_plan[e + 11] = q;
+    wait_until(e + 24);
+  endtask
+
   // three packets of two copies each in flight at once; their queues are named in turn, each every
   // second cycle, so every head comes from a link return and copies of one packet leave back to back
   task automatic three_handle_case(int offset, int class_number);
@@ -366,6 +397,11 @@
     same_queue_back_to_back(NUM_QUEUES - 7);
     for (int offset = -3; offset <= 3; offset++)
       three_handle_case(offset, offset + 3);
+    if (m.a1) begin
+      for (int i = 0; i < 4; i++)
+        a1_b8_over_hu(NUM_QUEUES - 6 + i % 2, i >= 2);
+      event_and_last_same_cycle(NUM_QUEUES - 4);
+    end
 
     // random soak of a few queues with a scheduler that may run ahead
     stream_defaults();
