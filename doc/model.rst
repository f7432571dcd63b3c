Protocol models
===============

The queue manager keeps shared state that the enqueue and dequeue pipelines read and write several cycles apart: the queue file, the link memory, the free lists and the copy counts. Two Murphi models check that state before the RTL relies on it. They are checked with rumur and run by ``make model``, which is not part of CI. Both models step one clock cycle per rule, and every input of a cycle (a descriptor, a dequeue request, ``free_ready``, an admission drop) is a free choice.

The messages model
------------------

``model/messages.m`` holds the block at the level of this specification, with the buffer manager and the scheduler around it. The block takes descriptors into a one-entry input register, walks one copy a cycle into its queues, answers each request by the visibility rule of the interface, forms ``deq_rsp_last`` from the count after cycle R+4, sends the response in R+5 and counts the copy down in R+6. Handles go back through the free FIFO under the S2 credit. The scheduler keeps its non-empty set from events and last flags and requests only queues that are marked. The buffer manager sends only handles that it holds.

A message that its receiver does not expect stops the run. The buffer manager expects no handle that it has not sent, none whose walk is still open and none with a copy still owed. The scheduler expects no response for a queue without a request in flight, and no copy that was not owed.

============================  ==============================================
Size                          Value
============================  ==============================================
queues                        2
handles                       3
copies of a packet            1 or 2 (bitmap 01, 10 or 11)
free FIFO                     3 entries
requests in flight            2 per queue
============================  ==============================================

The pipeline model
------------------

``model/pipeline.m`` holds the plan's pipeline cycle by cycle. The enqueue side has the walk, AR, AD, EW and HU. The dequeue side has the request register, DQ, the link read and capture, LR, the response register, OUT and CD. The state is the queue file (head, next, tail and count per queue), the link memory, the descriptor store, the two free lists with their two-cycle pop reads, the popped-slot buffer, the recycle FIFO, the fresh-slot count, the copy-count array with its write queue, the open-packet record and the hand-off register. It has the bypasses B1 to B8 and the stalls S4 and S5 of the plan, with the priority order of the plan for head and next. A reference queue for each queue runs beside the pipeline and gives the copy that the visibility rule names.

============================  ==============================================
Size                          Value
============================  ==============================================
queues                        2
descriptor slots              3
handles                       2 (both in one copy-count bank)
copies of a packet            1 or 2
popped-slot buffer            2 entries
copy-count write queue        2 entries
============================  ==============================================

Five switches select the timing and the fixes: ``A1_EVENT`` (revision A1 change 1), ``HOLD_FORWARD``, ``B8_OVER_HU``, ``UNDERFLOW_SKIPS_OPEN`` and ``BACK_TO_BACK``. Idle fields are undefined, and a read of an undefined field stops the run, so the model also fails when a path uses a head, next or link entry that no write has made valid.

Properties
----------

==================  ==============================================================  =========
Property            Check                                                           Model
==================  ==============================================================  =========
slot ownership      every slot is in exactly one place, every free slot in exactly  pipeline
                    one free structure, and a popped slot is the one its queue
                    holds
handle ownership    every handle is returned exactly once, after its walk closed    both
                    and after its last admitted copy was sent
data                each response carries the copy that the visibility rule names,  both
                    and an empty answer comes only when no copy is visible
order               copies of a queue leave in the order in which they were         both
                    admitted
last flag           ``deq_rsp_last`` is set exactly when the count after R+4 is     pipeline
                    zero
events              an event is raised exactly for a write into an empty queue      pipeline
non-empty set       a queue that holds a copy is marked, or its event is on the     messages
                    way
free FIFO           no overflow while ``free_ready`` is low                         messages
copy counts         no decrement below zero, no write-queue overflow and no         pipeline
                    underflow flag on legal traffic
deadlock            from every state every handle can still come back               messages
==================  ==============================================================  =========

Results
-------

``make model`` runs four clean configurations and seven configurations of the unfixed plan, each of which must stop on its own check. Rumur 2025.02.02, four threads, on this machine:

==========================  ===========  ============  ========================================
Run                         States       Time          Result
==========================  ===========  ============  ========================================
messages, A0 timing         34,081       4 s           no error
messages, A1 timing         37,213       5 s           no error
pipeline, A0 timing         7,884,991    100 s         no error
pipeline, A1 timing         7,308,151    94 s          no error
pipeline, back to back      1,305,234    11 s          stops on a wrong slot, as expected
==========================  ===========  ============  ========================================

The six other unfixed runs stop in under a second. A whole ``make model`` takes about five and a half minutes.

Findings and decisions
----------------------

Each finding below was a counterexample of the plan as written, except where noted. The model now holds the fix, and the unfixed form is kept as a run that must fail.

Free credit for two links (``messages_credit``). S2 compared the free FIFO space with the handles in flight plus one. A descriptor and a request taken in the same cycle each add a handle, so the FIFO overflowed with ``free_ready`` low. S2 must hold both readies low unless the free FIFO has room for every handle in flight plus two, because ``enq_ready`` and ``deq_req_ready`` are raised together.

Empty answer after a newer event (``messages_empty_clears``). This confirms the interface's rule and is not a fault of the plan. A scheduler that clears a queue's bit on ``deq_rsp_empty`` strands the queue, because the empty answer can arrive after the event of a copy written later.

Event and last in one cycle (``messages_last_wins``). In A1 timing an event and a response with ``deq_rsp_last`` set can meet in one cycle for one queue. The event must win, as the interface states.

AD held by S5 (``pipeline_stale_hold``). The plan forwards EW and DQ changes from the current and the previous cycle only. A copy held in AD for longer loses the changes in between, and its count went negative. While AD is held, every EW and DQ change of its queue is applied to its registered count and tail.

B8 against HU (``pipeline_hu_over_b8``). In A1 timing a DQ in T+1 takes its head from the hand-off register, and the next copy of that queue is in EW in the same cycle with the queue holding one. B8 makes that copy the head, and HU writes the old slot as head in the same cycle. HU won, and the popped slot was sent again. B8 is ranked above HU's head write.

Underflow flag and the open packet (``pipeline_underflow_open``). A departure of the open packet is counted in the open-packet record (B6), but its count read still returns the zero left in the array. The A1 flag, set on any departure that reads zero, fired on legal traffic. The set condition excludes departures that B6 counts.

Requests for one queue in consecutive cycles. The link read of a DQ returns two cycles later, so a DQ of the same queue in the next cycle has no new head, and the plan has no bypass or stall for it. With three handles and ``BACK_TO_BACK`` set (``pipeline_back_to_back``), the model popped the new head a second time, so one copy is sent twice and the next is lost. The requirements state that a queue is never named on consecutive cycles. The interface now forbids it and specifies the outcome: a request for the queue named in the previous cycle gets an empty response and leaves the queue unchanged, because a stall would break the fixed five-cycle response. The models assume the requirement, and the testbench's errors run checks the empty response.

These points were decided while writing the models and are part of this specification:

* a departure of the open packet is counted in the open-packet record at its count read in R+4, and its CD then writes nothing
* a close write is forwarded to a departure read latched in the same cycle (B7)
* the open-packet record opens at the AD decision of the first copy, so the next packet's walk may begin before the close
* AR reads the queue file again in every cycle in which it is held
* the recycle FIFO holds as many entries as there are slots, a slot is pushed to a free list while two or more wait in it, and a list is popped only when the recycle FIFO and the fresh count are empty

Testbench cases
---------------

Every counterexample is a named case of the testbench. Cycles are counted from the first action of the case, and q and r are two queues of different ports.

=============================  ==========================================================================
Case                           Sequence at the ports
=============================  ==========================================================================
free_credit_same_cycle         Hold ``free_ready`` low. Send unicast descriptors to a bad queue until the
                               free FIFO and the handles in flight leave room for exactly two. In one
                               cycle take a descriptor to q and a request for q, which holds one copy.
                               Release ``free_ready`` after 200 cycles and check that every handle
                               comes back once.
empty_after_event              q empty. Copy A written into q in cycle 0 (event in 1). Requests for q
                               taken in 2 and 4. Copy B written into q in 6 (event in 7). Response 1 in
                               7 carries A with last 0, response 2 in 9 is empty with last 0. The
                               scheduler model keeps q marked and gets B with its next request.
event_and_last_same_cycle      A1 only. q holds one copy. Request for q in cycle 0. A copy is written
                               into q in 5, so its event and the response with last 1 meet in 5. q
                               stays marked and its next request gets the copy.
s5_hold_queue_moves            Leave exactly three slots free with no requests. Send multicast packets
                               X and Y to q and r back to back, so that Y's copy for r waits in AD for
                               want of a slot. X's copy for r is written into the empty r in cycle T.
                               Take a request for r in T+1, then requests for q and r in turn. Check
                               ``QUEUE_COUNT`` of r, the order of r and that every handle comes back
                               once.
a1_b8_over_hu                  A1 only. q empty. Copy X written into q in cycle T, copy Y in T+1, and a
                               request for q taken in T. The response in T+5 carries X, and the next
                               request gets Y, then q is empty.
underflow_open_packet          A1 only. A multicast packet with copies for 15 ports. Request the queue
                               of its first copy in every second cycle from the cycle after that copy's
                               event, so that the copy departs before the walk closes. ``ERROR`` bit 2
                               stays 0 and the handle comes back once.
same_queue_back_to_back        q holds three copies, then requests for q in two consecutive cycles.
                               Kept as a listed miss until the interface rule is settled, because the
                               plan sends the second copy twice.
=============================  ==========================================================================

What the models leave out
-------------------------

Byte counts, thresholds and profiles are left out, and admission is a free choice. The group table, the register port, resets and the zeroing sweep are not modelled. S1 and S3 only delay the walk, and bank-port waits of the free lists are replaced by the fixed push and pop rule above. The pipeline model has no free FIFO and no S2, which the messages model covers. Its sizes are cut to fit five minutes, so the free FIFO, the popped-slot buffer and the copy-count write queue are smaller than in the design.

With two handles a queue never holds more than two copies in the clean pipeline runs, so a link-memory read of a third copy and B1 with a real link return are reached only through B3. A clean run with three handles did not finish in five minutes and is not part of ``make model``. Only the run with back-to-back requests uses three handles, and it stops at its first error. Deadlock is checked in the messages model alone. In the pipeline model rumur's liveness proof did not finish in five minutes at about 7.9 million states, so the pipeline's freedom from deadlock rests on the ownership checks and is not proven.
