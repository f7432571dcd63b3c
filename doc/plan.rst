IOWA-MQM specification
======================

IOWA-MQM is the multicast replication and egress queue manager of a carrier Ethernet access switch with twelve 1GbE and four 10GbE ports, about 77 Mpps at minimum frame size. It is one flat block, ``iowa_mqm``, in IHP SG13G2 at 128 MHz, with about 105,000 instances and 18 SRAM macros. Revision A0 is the base layout. Revision A1 is a metal-only respin of A0 that makes two changes with spare cells, described under `A1 respin`_. Revision B0 is A1's function laid out afresh in A0's outline with a clock network and register gating planned for power, described under `Revision B0`_.

What is seen at the ports and registers is specified in the IOWA-MQM interface, which binds this document. This document says how the block is built to meet it.

Data flow
---------

The buffer manager hands over one stored-packet descriptor per cycle on the enqueue link. A multicast descriptor reads its group from the group table (1,024 groups, each a 16-bit port bitmap and an edit base). The ingress port is pruned from the bitmap, and the bitmap is walked in ascending port order, one copy per cycle. A unicast descriptor becomes one copy for the queue that it names. Each copy is judged by admission against its queue's descriptor and byte counts and one of eight threshold profiles. An admitted copy takes a descriptor slot from the allocator, its 48-bit per-copy descriptor is written into the descriptor store, and the slot is linked at the tail of its queue through the link memory. When a queue becomes non-empty, an event is sent to the egress scheduler.

The scheduler asks for a descriptor by queue number. The dequeue unit pops the queue's head, reads the descriptor and sends it exactly five cycles after the request. For a packet that made several copies, it then decrements the packet's copy count. The handle goes back to the buffer manager through the free FIFO when the count reaches zero, or at once for a packet that made one copy.

The queue file holds head, next, tail, descriptor count, byte count and profile number for each queue. Enqueue, dequeue and the register port read and write it in the same cycle, so it is built from flops rather than SRAM. The sustained rate is one copy enqueued and one descriptor dequeued in every cycle, and it does not depend on the number of queues.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 12 12 20 56

   * - Clock
     - Port
     - Period
     - Drives
   * - clk
     - ``clk``
     - 7.8125 ns (128 MHz)
     - all units but the AXI4-Lite slave
   * - axi_clk
     - ``axi_clk``
     - 15.625 ns (64 MHz)
     - the AXI4-Lite slave and scan chain 15

The chip's clock controller makes ``axi_clk`` by dividing ``clk`` by two. Every rising edge of ``axi_clk`` reaches the block's port together with a rising edge of ``clk``. The two clocks are therefore one synchronous pair. Both are created on their ports with their first rising edge at zero, their trees are balanced against each other, and every path between them is timed like any other path, so no synchronizer is placed between them. The tightest case is a path that leaves on a ``clk`` edge that has no ``axi_clk`` edge, which leaves one ``clk`` period for the crossing in either direction. Hold is checked on the shared edges.

The slave passes each register access to the register file with a four-phase handshake. The slave holds a request level with the whole access, and the register file answers with an acknowledge level once it has performed it. Because both levels are held until the other side has seen them, neither side needs to know the phase of ``axi_clk`` relative to ``clk``.

Resets
------

Both resets are active low. Each passes through its own two-stage synchronizer (``iowa_reset_sync``) on its own clock, for assertion as well as release. In B0 the core reset is taken from two more ``clk`` registers behind its synchronizer, so it acts two edges later than in A0 and A1 (the edge counts are in the interface, Clocks and resets). Every flop and every SRAM input behind a reset therefore changes only at a clock edge, and a reset never catches a macro or the other domain between edges. The clocks run during reset. Flops take the synchronized reset on their asynchronous clear. Because it changes only just after a clock edge, it is timed for recovery and removal like a data path, and a flop behind a closed clock gate is cleared as well.

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - Reset
     - Domain
     - Action of this reset alone
   * - ``rst_n``
     - clk
     - Clears every queue, the allocator, the enqueue and dequeue pipelines, the open-packet record, the free FIFO, the copy-count write queues, the counters, the error flags, the profiles, the queue profile numbers and CONTROL. Zeroes the copy-count memory in the 512 cycles after the reset ends, then sets STATUS.INIT_DONE. Responses owed to requests taken before the reset are not sent, and every live handle is released (decision 5). The group table and the descriptor and link memories keep their contents, and only the group table is read again.
   * - ``axi_rst_n``
     - axi_clk
     - Clears the AXI4-Lite slave and drops every response that it still owes. The core goes on moving traffic. An access that has reached the register file is performed whole or not at all.

No port accepts a transfer while the logic behind it is in reset. ``enq_ready`` and ``deq_req_ready`` stay low from the first edge of the core reset until STATUS.INIT_DONE. The slave holds ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` low while either reset is active, because every register sits in the clk domain, and answers an access that it had already taken with SLVERR when the core enters reset. The readies are loaded only at ``axi_clk`` edges, from values of the edge before, so the slave must learn of a core reset two ``clk`` edges before the core acts on it. In B0 the readies take the core synchronizer's output, which leads the core reset by the two extra registers. A0 and A1 take only the core's running flag, which falls with the core reset, so a ready can still be high at the first ``axi_clk`` edge after the core has entered reset, and an access taken there is answered with SLVERR. A0 and A1 keep this fault.

Each domain sees the other's synchronized reset as ordinary data. The slave reads the core's synchronized reset at its own edges, drops its request and answers SLVERR. The register file reads the slave's synchronized reset and drops its acknowledge.

The minimum lengths are 8 ``clk`` cycles for ``rst_n`` and 4 ``axi_clk`` cycles for ``axi_rst_n``, the same time for both. A pin held low for N cycles of its clock gives a synchronized reset of at least N − 1 edges, because the first synchronizer stage can resolve an edge late at either end. The synchronized reset must hold through the steps below, counted in edges of its own clock.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Step inside the synchronized reset
     - ``rst_n`` (``clk`` edges)
     - ``axi_rst_n`` (``axi_clk`` edges)
   * - flops behind the reset cleared, requests or acknowledges dropped
     - 1
     - 1
   * - the other domain sees the reset at one of its own edges and drops its half of the handshake
     - 2 (up to the next ``axi_clk`` edge)
     - 0 (the ``clk`` edge between)
   * - own side, still in reset, sees that drop
     - 1
     - 0 (seen at the next ``axi_clk`` edge, after release)
   * - edges needed
     - 4
     - 1
   * - shortest pin length, one edge lost to late resolution
     - 5 cycles
     - 2 cycles
   * - length set
     - 8 cycles
     - 4 cycles

The set lengths keep three ``clk`` cycles and two ``axi_clk`` cycles in hand, so that one time covers both domains and any order of assertion and release. A synchronized reset asserts and releases one edge later than the interface states where the first stage resolves late. B0's two extra registers delay the core reset without shortening it, so the table holds for every revision. B0's readies are low while the synchronizer's output or the running flag is low, and the two overlap for any pin held low for three cycles or more. A transfer may be offered in the first cycle after the corresponding ready rises.

In scan shift mode (``test_mode`` at 1) each reset is taken from its pin instead of its synchronizer, so that the tester controls it. In functional mode the reset pins reach only the first synchronizer stage. That path is bounded to 7.8 ns and has no hold check, because the pins are asynchronous to both clocks.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Mode
     - Settings
     - Clocks
   * - func
     - ``scan_en`` = 0, ``test_mode`` = 0
     - ``clk`` 7.8125 ns, ``axi_clk`` 15.625 ns
   * - shift
     - ``scan_en`` = 1, ``test_mode`` = 1
     - both 40 ns (25 MHz)

``scan_en`` drives the scan enable of the scan flops and the test enable of the clock gates, so all gates are open while the chains shift.

Ports
-----

Every port is registered at the block boundary. Signal meanings are given in the IOWA-MQM interface. The budget below is what is left inside the block after the external delay and the 0.23 ns setup uncertainty. Q is the queue-number width, ``$clog2(NUM_QUEUES)``.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 34 22

   * - Prefix
     - Interface
     - Edge
     - Signals
     - Budget inside the block
   * - ``enq_``
     - descriptors from the buffer manager
     - south
     - ``enq_valid``, ``enq_ready``, ``enq_data[63:0]``
     - 4.48 ns in, 4.48 ns out
   * - ``free_``
     - handles to the buffer manager
     - south
     - ``free_valid``, ``free_ready``, ``free_handle[10:0]``
     - 4.48 ns out, 4.48 ns in
   * - ``event_``
     - non-empty events to the scheduler
     - south
     - ``event_valid``, ``event_queue[Q-1:0]``
     - 4.48 ns out
   * - ``deq_req_``
     - requests from the scheduler
     - south
     - ``deq_req_valid``, ``deq_req_ready``, ``deq_req_queue[Q-1:0]``
     - 4.08 ns in, 4.08 ns out
   * - ``deq_rsp_``
     - responses to the scheduler
     - south
     - ``deq_rsp_valid``, ``deq_rsp_queue[Q-1:0]``, ``deq_rsp_last``, ``deq_rsp_empty``, ``deq_rsp_data[47:0]``
     - 3.68 ns out
   * - ``s_axi_``
     - AXI4-Lite slave, 16-bit address, 32-bit data
     - west
     - the AXI4-Lite signal set without protection signals
     - 7.6 ns in and out, on ``axi_clk``
   * - clocks, resets
     - 
     - west
     - ``clk``, ``axi_clk``, ``rst_n``, ``axi_rst_n``
     - 
   * - ``scan_``, ``test_mode``
     - scan
     - west
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - shift mode only

The scheduler never names one queue in two consecutive cycles. The head update loop (B1) is closed for a queue named again two cycles after its last dequeue. A dequeue in the very next cycle would need the new next slot before the link read that finds it has returned. The IOWA-MQM interface, section Dequeue requests, must state this rule. A request that breaks it is answered as empty (``deq_rsp_empty`` at 1), leaves the queue unchanged and has a valid ``deq_rsp_last``.

Registers
---------

The register map, with its fields and reset values, is in the IOWA-MQM interface, section Register map. The registers sit in the clk domain, in the register file. ERROR bit 2 is reserved in A0 for the A1 underflow flag and reads 0. A1 adds the flag's flop and its read term.

Queue windows are read through a read path of their own, beside those of AR, DQ and the last flag. It has a cycle of its own in the register file's sequence and carries no budget beyond one cycle. A group-table access takes a lookup cycle of its bank (S3).

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Job
   * - enqueue input
     - input register and two-entry skid buffer, so that ``enq_ready`` comes from a flop
   * - replicator
     - group lookup, ingress-port pruning, walk of the port bitmap one copy a cycle, per-copy descriptor with edit pointer = edit base + port number, unicast as one copy in arrival order, the open-packet record and the close
   * - admission
     - AR reads the target queue's counts, profile and tail, registered after the read mux, and AD forwards, compares with the profile's two limits, takes a slot and registers the decision
   * - allocator
     - gives each admitted copy a slot from, in this order, the recycle FIFO, the four-entry popped-slot buffer filled from the two free lists, and the never-used slots counted up from reset
   * - queue file
     - head, next, tail, descriptor count, byte count and profile for every queue in flops, a clock gate for each queue, the hand-off register, the event register
   * - dequeue unit
     - request register, queue-file pop, link and descriptor reads, response register, copy-count decrement, copy-count write queues, free FIFO
   * - register file
     - control, status, error flags, counters, the eight profiles, the queue windows, the group-table window
   * - AXI4-Lite slave
     - the ``axi_clk`` side of the register port, one read and one write held at a time
   * - wrappers
     - ``iowa_sram_1p512x32``, ``iowa_sram_2p512x32`` and ``iowa_sram_2p512x16`` around the macros (capture register on every read data output, BIST pins tied off, delay pins tied to 1), ``iowa_clock_gate`` around ``sg13g2_slgcp_1``, ``iowa_reset_sync``

Queues and sizing
-----------------

Queues 0 to 127 are port × 8 + class on ports 0 to 15, with the uplinks on ports 12 to 15. Queues from 128 up are service queues, (NUM_QUEUES − 128) / 4 on each uplink, reached only by unicast descriptors that name them. The block treats every service queue alike, and their assignment to uplinks is the scheduler's.

NUM_QUEUES is the sizing parameter of ``iowa_mqm``. It is 256 as planned and may be set from 128 to 320 in steps of 4. It moves the queue file's size, which is most of the logic, and nothing else. The cells are counted at the first synthesis, and NUM_QUEUES is then set once, in the default of the top's parameter, to come nearest 105,000 instances after placement. Every tool and the testbench take it from there, and the ID register reports it. The queue-number ports are 7 bits wide at 128 queues, 8 bits from 132 to 256, and 9 bits from 260 up, which adds three south pins.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 30 6 12 17 17

   * - Store
     - Macro
     - Count
     - Bank by
     - Port A
     - Port B
   * - group table
     - ``RM_IHPSG13_1P_512x32_c2_bm_bist``
     - 2
     - group[0]
     - lookup read, register read and write
     - none
   * - descriptor store, bits 47:16
     - ``RM_IHPSG13_2P_512x32_c2_bm_bist``
     - 4
     - slot[1:0]
     - write at EW
     - read at R+2
   * - descriptor store, bits 15:0
     - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - 4
     - slot[1:0]
     - write at EW
     - read at R+2
   * - link memory
     - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - 4
     - slot[1:0]
     - link write at EW, free-list push
     - next read at DQ, free-list pop, free-list push
   * - copy counts
     - ``RM_IHPSG13_2P_512x16_c2_bm_bist``
     - 4
     - handle[1:0]
     - write queue (close, write-back, zeroing)
     - departure read at R+4

The macros are 1.824 mm2 in all, from the sizes in their LEF views (416.64 × 191.34 um, 685.49 × 219.77 um and 402.61 × 219.77 um). The link memory uses 11 bits of each word and the copy counts use 5.

Read timing
   At the slow corner the macros' clock-to-output is 6.36 to 6.70 ns, or up to 7.04 ns with the 5% derate, against a 7.58 ns window. Each read data output therefore goes straight into a capture register beside the macro, inside the wrapper. A read whose address is latched at the end of cycle N is usable in cycle N+2. No logic sits between a macro output and its capture register. The macro holds its outputs until its next read, so each capture register loads in every cycle and needs no enable.

Hold
   Address, data and enable setup at the macros are negative, but hold is 0.3 to 1.4 ns at the slow corner. Macro inputs get hold buffers, sized at the slow corner and checked at the fast one. Their delay is paid for by the negative setup, except on the DQ path to the link addresses, whose long wire already gives most of the hold. ``A_DLY`` and ``B_DLY`` are tied to 1.

Banking
   Banks are chosen by the low bits of slot, handle or group, so that slots counted up from reset and handles handed out in order spread over all banks.

Slots
   A slot is freed at the end of R+2, after its descriptor read has been latched, and enters the recycle FIFO. With the recycle FIFO, one enqueue and one dequeue per cycle need no free-list access. A free list takes a pop only when enqueues outpace dequeues and a push only in the opposite case. A free list is a stack linked through the link memory, and a pop's new head is known only two cycles after its read. There are therefore two lists, which take pushes and pops alternately whatever bank a slot is in, and the four-entry popped-slot buffer covers a pop that waits a cycle for port B of its bank. The buffer does not cover it while the free lists refill at full rate after every slot has been in use, since the buffer then holds one slot, and such a pop holds the walk for one cycle (finding R23). A push uses port A of its bank, or port B when the EW link write holds port A, and waits in the recycle FIFO while both are busy.

Copy counts
   Packets that made one copy never touch the copy-count memory, so closes come at most every second cycle. Port B of a count bank takes departure reads. Port A takes close writes, write-backs and the zeroing sweep through a four-entry write queue for each bank, which merges writes to one handle and drains one entry a cycle. A close waits (S4) while its bank's queue is full. A write-back is never refused, because at most one arrives a cycle and the queue drains one entry in that same cycle. The decrement to zero is written, so that a later departure of a freed handle reads zero.

   When live handles are spread over the banks, each bank sees a quarter of the writes and the rate is one copy a cycle. When every live handle sits in one bank, that bank's port A carries one write for each departure and one for each close. Packets of m copies then flow at m / (m + 1) copies a cycle, which is 2/3 for two copies and 16/17 for sixteen. Writes that merge raise the rate.

Enqueue pipeline
----------------

E is the cycle in which ``enq_valid`` and ``enq_ready`` are both high, and T = E + 7 is the cycle in which the first copy is written, with the pipeline idle. Copy k of a descriptor, counting dropped copies, takes every stage k cycles later. A unicast descriptor takes the same stages.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Cycle
     - Stage
     - Action
   * - E
     - transfer
     - input register loads at the end of the cycle, or the skid buffer when the input register is held
   * - E+1
     - I0
     - group bank and word chosen, group-table address register loads, unless S3 gives the cycle to a register access
   * - E+2
     - I1
     - macro latches the address at the end of the cycle
   * - E+3
     - I2
     - macro read, capture register loads
   * - E+4
     - I3
     - ingress port pruned, first copy picked from the bitmap, copy register loads with queue and descriptor
   * - E+5 (T−2)
     - AR
     - queue-file read of descriptor count, byte count, profile and tail, registered after the read mux
   * - E+6 (T−1)
     - AD
     - forwarding (B4), compare with the profile's limits, slot taken, decision registered, open-packet record updated
   * - E+7 (T)
     - EW
     - tail, descriptor count and byte count written, link[old tail] ← slot when the queue held two or more, descriptor written, hand-off register loaded (queue, slot, was empty, was single), event register loaded in A0
   * - E+8 (T+1)
     - HU
     - head ← slot if the queue was empty, next ← slot if it held one, event at the port in A0

Lookups of later descriptors overlap the copies of the current one, and each following descriptor's first copy enters AR in the cycle after the last copy of the one before. A descriptor that makes no copy (an empty pruned bitmap or a bad unicast queue) takes one walk cycle in I3 with no copy, and its handle goes to the free FIFO. HU is the only writer of head and next besides the dequeue unit.

The close is made in the EW cycle of a packet's last copy. It writes admitted minus departed into the copy-count write queue and frees the handle when that is zero (B6). The open-packet record then passes to the next packet, whose first copy reaches EW one cycle later at the earliest. A packet that made one copy needs no close write, and its handle is freed at close only if the copy was dropped.

Dequeue pipeline
----------------

R is the cycle in which ``deq_req_valid`` and ``deq_req_ready`` are both high.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Cycle
     - Stage
     - Action
   * - R
     - request
     - request register loads
   * - R+1
     - DQ
     - queue-file read of head, next and count with the bypasses B1, B2 and B8 and the hand-off compare, head ← successor and count − 1 written, link read of the successor latched, head loaded into the descriptor address register
   * - R+2
     - 
     - descriptor address latched, link data captured, the popped slot enters the recycle FIFO
   * - R+3
     - LR
     - next ← link data when the read was valid, descriptor captured
   * - R+4
     - 
     - response register loads with descriptor, queue, ``deq_rsp_last`` and ``deq_rsp_empty``, byte count − LENGTH written, copy-count read latched for a packet of several copies, or the handle sent to the free FIFO for a single copy
   * - R+5
     - OUT
     - response at the port, count read captured
   * - R+6
     - CD
     - count − 1 with B5 and B7, open-packet match (B6), write-back into the write queue, handle to the free FIFO at zero

``deq_rsp_last`` is computed in R+4 from a read of the queue's count, corrected for the EW and DQ of that queue in R+4. It is therefore 1 when the count after every copy written up to R+4 and every request taken up to R+3 is zero, as the interface states. A request for a queue at or above NUM_QUEUES reads no queue, and its response has ``deq_rsp_empty`` and ``deq_rsp_last`` both at 1.

In A0 the event register loads at the end of EW, so the event is at the port in T+1. A queue that was empty at EW is non-empty to DQ from T+2. A request whose DQ falls in T+1 for such a queue finds the hand-off register's queue, with was empty set, and is answered as empty. A0 never puts an event and a response with ``deq_rsp_last`` at 1 for one queue in the same cycle. A1 can, and the pair then means that the queue is non-empty.

Hazards and stalls
------------------

These are all the bypasses and stalls of the design, and the protocol models check these and no others.

.. list-table::
   :header-rows: 1
   :widths: 6 44 50

   * - Id
     - Case
     - Rule
   * - B1
     - DQ of a queue two cycles after its previous DQ, before LR has written next
     - next comes from the link capture register, and the link read for the new successor is addressed from it in the same cycle. This loop is one cycle.
   * - B2
     - DQ in the HU cycle of the same queue when the queue held one at EW
     - the hand-off slot becomes the new head after the pop
   * - B3
     - DQ reads link[s] in the cycle in which EW writes it
     - the read takes the written slot
   * - B4
     - AR or AD of a queue that EW or DQ change in that cycle or the one before, and each cycle of a copy held in AD
     - counts and tail are forwarded, and a held copy takes in each change once (decision 1)
   * - B5
     - departures of one handle in consecutive cycles
     - CD takes the previous CD result. This loop is one cycle.
   * - B6
     - departure of the open packet before its close
     - counted in the open-packet record, and at close the count written is admitted minus departed, zero freeing the handle
   * - B7
     - departure read of a count that is not yet in the array
     - forwarded from the CD results in flight, the write queue and the close write
   * - B8
     - DQ in the EW cycle of the same queue when the queue held exactly one visible copy
     - the EW slot becomes the new head after the pop
   * - S1
     - input buffer full while a packet's copies issue
     - ``enq_ready`` low
   * - S2
     - free FIFO space below the handles that the pipelines can still deliver
     - ``enq_ready`` and ``deq_req_ready`` low
   * - S3
     - register access to a group-table bank
     - the access takes that bank's next lookup cycle
   * - S4
     - copy-count write queue of the close's bank full
     - the close waits, and the next copy is held in AD
   * - S5
     - admitted copy with no slot in the recycle FIFO, the popped-slot buffer or the fresh count
     - the copy is held in AD with the walk behind it, and no copy is dropped for want of a slot

A DQ that pops a queue holding one visible copy and finds no B8 leaves it empty, and the stale head and next are never read, because the count is zero. While AD holds a copy, AR repeats its read in every cycle, so the copy behind it is never more than one cycle old. Only a copy that admission admits waits for a slot. A dropped copy passes.

S2 counts one handle for each descriptor taken and not yet closed and one for each request taken and not yet past CD. Both ready outputs fall while the free FIFO's free entries, less that count, could not take the transfers accepted in the cycle after the decision. The free FIFO has 16 entries and takes up to three handles a cycle (a single-copy departure, a count at zero, a close with nothing left).

Head and next priority
~~~~~~~~~~~~~~~~~~~~~~

One order decides all writes of head and next, highest first:

1. B8, the EW slot as new head after a pop.
2. HU's head write, the hand-off slot of a copy written into an empty queue (decision 3 places it below B8).
3. The pop's head ← successor, with the successor taken from the B2 hand-off slot, else the B1 link capture register, else the stored next.
4. HU's next write, the hand-off slot of a copy written into a queue that held one.
5. LR's next ← link data, only when the read was of a slot with a successor at DQ (a count of three or more before the pop) or was forwarded by B3.

Descriptor and byte counts are written once per cycle as the stored value plus what EW enqueued minus what DQ and R+4 dequeued, so concurrent changes never overwrite each other. Tail is written by EW alone.

Where requests meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Resource
     - Requests
     - Outcome
   * - head, next of one queue
     - B8, HU, DQ pop, LR
     - the priority order above
   * - counts of one queue
     - EW, DQ, the byte decrement at R+4
     - one write of stored + enqueued − dequeued
   * - profile of one queue, profile limits
     - register write, AD
     - the new value applies from the AD after the write, so before its response
   * - queue window
     - register read, any queue write
     - the value at some cycle between the address handshake and the data (order free)
   * - group-table bank
     - register access, lookup
     - the register access takes the cycle and the lookup waits one (S3)
   * - one group entry
     - register write, lookup of that group in flight
     - the lookup keeps the entry that it read (old or new, never a mix)
   * - link bank port A
     - EW link write, free-list push
     - EW, and the push uses port B or waits in the recycle FIFO
   * - link bank port B
     - DQ next read, free-list pop, free-list push
     - DQ, then the pop, then the push
   * - one link entry
     - EW write, DQ read
     - B3
   * - descriptor slot
     - EW write, DQ read
     - never in one cycle, because a slot is freed only after its read is latched and is read at the earliest two cycles after its write
   * - count bank port A
     - close, write-back, zeroing
     - through the bank's write queue in arrival order, writes to one handle merged, zeroing only before STATUS.INIT_DONE
   * - one count entry
     - departure read, pending writes
     - B7, and B5 for consecutive departures
   * - free FIFO
     - single-copy departure, count at zero, close with nothing left
     - all three taken in one cycle, order of returns free
   * - ``event_`` port
     - EW
     - at most one event a cycle, since one copy is written a cycle
   * - slot sources
     - recycle FIFO, popped-slot buffer, fresh count
     - in that order
   * - ERROR bit
     - hardware set, clearing write
     - stays set
   * - register port
     - one write and one read held together
     - either order (free), as the interface states

Design decisions
----------------

A later reading of the plan settled five rules that the design must follow. The IOWA-MQM design review record gives the failing case behind each.

1. While a copy is held in AD, every EW and DQ change of its queue, the byte decrement at R+4 included, is applied to the copy's registered counts and tail exactly once (B4 extended). A long hold therefore never misses a write. Without it, a copy that read its queue as empty in AR and was held for a slot would, on release, have HU overwrite the head that the copy ahead of it had written.
2. ``deq_rsp_empty`` says only that the request found nothing. ``deq_rsp_last`` is valid on every response and is the only indication that clears the scheduler's bit for a queue. A scheduler that cleared its bit on an empty response could strand a copy written while that response was on its way.
3. B8 ranks above HU's head write. In A1 a dequeue in T+1 takes the hand-off slot by bypass, and a copy at EW in the same cycle must become the head.
4. The A1 underflow flag is set only by a departure whose count read is zero and which B6 has not counted in the open-packet record. Every departure of the open packet reads zero in normal multicast traffic. A0 keeps the B6 match as a named net.
5. Asserting ``rst_n`` releases every handle. The buffer manager must be reset with the block, or reclaim every handle that it had sent, before it sends again.

Timing budgets
--------------

Figures are at the slow corner (1.08 V, 125 C). Path figures are the plan's estimates and are replaced by placed timing.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Item
     - Derivation
     - Figure
   * - register-to-register window
     - 7.8125 ns period − 0.23 ns setup uncertainty
     - 7.58 ns
   * - path delay after derate
     - 7.58 ns / 1.05
     - about 7.2 ns
   * - scan flop cost
     - scan mux on each path, setup of ``sg13g2_sdfrbpq_1``
     - 0.18 ns, 0.34 ns
   * - SRAM read into capture register
     - 7.58 ns − 7.04 ns derated clock-to-output at worst, 7.58 − 6.68 at best
     - 0.54 to 0.90 ns for wire, setup and skew
   * - ``enq_``, ``free_`` inputs
     - 7.8125 − 3.1 − 0.23
     - 4.48 ns
   * - ``deq_req_`` input
     - 7.8125 − 3.5 − 0.23
     - 4.08 ns
   * - ``deq_rsp_`` outputs
     - 7.8125 − 3.9 − 0.23
     - 3.68 ns
   * - ``event_``, ``free_`` outputs, ready outputs
     - 7.8125 − 3.1 − 0.23, and 3.5 for ``deq_req_ready``
     - 4.48 ns, 4.08 ns
   * - ``s_axi_``
     - 15.625 − 7.8 − 0.23
     - 7.6 ns
   * - queue-file read at DQ (estimate)
     - 0.45 clock-to-output, 0.7 one-hot select from the request register, 2.0 and-or tree with its wire, 1.0 bypass priority, 1.2 wire to the link banks
     - about 5.4 ns
   * - AR (estimate)
     - 0.45 clock-to-output, 0.7 select decode, 1.4 select fan-out for 51 bits (counts 37, tail 11, profile 3), 2.0 and-or tree
     - about 4.6 ns
   * - AD (estimate)
     - 0.45, 1.0 forwarding, 1.3 compare of the 25-bit byte count, 1.0 decision and slot select, 0.5 wire to EW and the event register
     - about 4.3 ns
   * - B1 loop (estimate)
     - capture register, 1.0 mm of wire, bypass priority, 1.0 mm back to the link address
     - about 3.5 ns

Each path must also carry the scan flop's cost, which leaves the DQ path about 1.3 ns in hand and AR and AD about 2 ns. The DQ head path and the AD decision path must keep at least 0.5 ns of slack in A0 for the A1 changes. A single-stage admission read, compare and decision came to about 8.3 ns against 7.58, which is why admission is split into AR and AD.

A port's register sits beside its pins, except the event register, which sits beside AD so that A1 can load it from the AD decision. Its wire to the south pins then has the 4.48 ns of the event budget.

Floorplan
---------

The outline is a 2:1 rectangle at 62% utilization, spare cells and macros included, and is fixed from measured area at RTL freeze.

.. list-table:: Outline at RTL freeze, from the routed layout of run r05
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Figure
   * - standard cells with spares, routed (run r05)
     - 1,799,711 um2
   * - macros
     - 1,823,820 um2
   * - core area at 62%
     - 5,844,405 um2, on the site and row grid 5,841,675 um2
   * - core
     - 3,419.04 × 1,708.56 um (7,123 sites, 452 rows)
   * - die (10 um margin, on the grid)
     - 3,439.20 × 1,731.24 um, 5.954 mm2

The figures below are the plan's estimates from before the trial layout.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Figure
   * - macros
     - 1.82 mm2
   * - standard cells with 2% spares (estimate)
     - 3.2 to 3.4 mm2
   * - placed area (estimate)
     - 5.0 to 5.2 mm2
   * - core area at 62%
     - 8.06 to 8.39 mm2
   * - core at 2:1 (estimate)
     - 4,016 × 2,008 um to 4,096 × 2,048 um
   * - working core for trial placement
     - 4,100 × 2,050 um

The 18 macros are 8.4 mm wide end to end, more than the free edges can hold. They stand rotated, 220 um wide, in columns along the north edge, with the twelve 512x16 macros stacked two to a column.

.. list-table::
   :header-rows: 1
   :widths: 20 55 25

   * - Columns, west to east
     - Macros
     - Heights
   * - 1, 2
     - descriptor high bank 0, descriptor low banks 0 and 1
     - 685, 846 um
   * - 3, 4
     - link banks 0 and 1, descriptor high bank 1
     - 846, 685 um
   * - 5, 6
     - descriptor high bank 2, link banks 2 and 3
     - 685, 846 um
   * - 7, 8
     - descriptor low banks 2 and 3, descriptor high bank 3
     - 846, 685 um
   * - 9, 10
     - copy-count banks 0 and 1, copy-count banks 2 and 3
     - 846, 846 um

The two columns of each pair face each other across a vertical channel of 130 um that opens south toward the logic, and the pairs stand 40 um apart back to back. The block of columns is 10 × 219.77 + 5 × 130 + 4 × 40 = 3,008 um wide and 846 um deep, and it keeps 40 um from the north and east core edges. The channels were 100 um in the first routed trial. About 200 nets leave each channel, and at 100 um global routing overflowed in every channel (run r05), so they were widened into the margin that the east edge left. Each channel holds its macros' capture registers, address and write-data registers and hold buffers, and is a placement region for those cells alone, so that the placer does not fill it with other logic. Channel wiring runs south on Metal2 and Metal4, and Metal5 crosses the macros. The group table stands at the upper west edge, its two macros rotated and stacked (191 × 874 um), 40 um from the core edge, with pins east toward the replicator.

The queue file takes the centre, under the link and descriptor columns. The enqueue input and replicator sit at the south-west behind the buffer manager's pins, and the dequeue unit at the south-east behind the scheduler's pins. The copy-count columns stand at the east end above the dequeue unit, and its free FIFO feeds the free pins at the east end of the buffer manager's group. The register file and the AXI4-Lite slave sit at the west. Trial placement checks this arrangement against congestion before the outline is frozen.

Pins
~~~~

Every data interface is on the south edge, on Metal2, and AXI4-Lite, clocks, resets and scan are on the lower half of the west edge, on Metal3. Each group is centred in front of its unit. This order is the block's own and is handed to chip integration with the pin-order view, so that the buffer manager's and scheduler's facing pins follow it.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Edge
     - Order (south from west to east, west from south to north)
   * - south
     - ``enq_valid``, ``enq_ready``, ``enq_data[0]`` to ``enq_data[63]``, ``free_valid``, ``free_ready``, ``free_handle[0]`` to ``free_handle[10]``, ``event_valid``, ``event_queue`` from bit 0, ``deq_req_valid``, ``deq_req_ready``, ``deq_req_queue`` from bit 0, ``deq_rsp_valid``, ``deq_rsp_queue`` from bit 0, ``deq_rsp_last``, ``deq_rsp_empty``, ``deq_rsp_data[0]`` to ``deq_rsp_data[47]``
   * - west
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``scan_in[15]``, ``scan_out[0]`` to ``scan_out[15]``, ``rst_n``, ``clk``, ``axi_clk``, ``axi_rst_n``, then the AXI4-Lite write address, write data, write response, read address and read data channels in that order

At 256 queues the south edge has 157 pins and the west edge 152, so neither edge is short of room.

Power grid
~~~~~~~~~~

Standard cells take Metal1 rails. TopMetal1 and TopMetal2 straps cover the whole core, and the block's supply pins are on TopMetal2. The rotated macros' Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) run east to west, parallel to Metal5, so a Metal5 strap cannot cross them. Each pin therefore gets a Metal5 strap laid along it with a via array, and TopMetal1 crosses those straps. ``VDDARRAY!`` is tied to VDD. Signals use Metal1 to Metal5, and Metal5 is used for supply only over the macros.

Static IR drop is at most 3% on each rail, measured on the block from its supply pins. The chip's own drop to those pins adds to it and is budgeted by the chip. Strap width and pitch start from the kit's defaults and are set by the first IR analysis.

Test
----

All flops are replaced by scan flops after floorplanning. Sixteen chains are stitched by placement after global placement, chains 0 to 14 on ``clk`` and chain 15 on ``axi_clk``, none ending on a synchronizer's first stage. Chains 0 to 14 are balanced to within one flop. Clock gates are ``sg13g2_slgcp_1`` with the test enable on ``scan_en``, and the queue file has one for each queue. ``scan_en`` gets a buffer tree. Shift runs at 25 MHz in the shift mode.

Spare cells
-----------

Spare cells make up about 2% of the standard-cell area, in clusters of one fixed mix. A cluster holds two scan flops, already on a clock leaf and in a chain, four mux2, three nand2, three nor2, two inverters, two xnor2, an and2, an or2 and an a21oi. That is 19 cells and 310 um2 at drive strength 1, and 325 um2 with the cluster's two tie cells. The number of clusters is 2% of the cell area after global placement, grown by the 15% that the floorplan allows for the clock tree and repair, divided by 325 um2. Spares are placed after global placement with their inputs tied.

No logic may lie more than 200 um from a cluster. The rule holds for every free point of the core, the channels and the strips beside the macros included, because the clock tree and repair place cells there after the spares. Reach is worked out on 10 um bins, and a bin is reached when its centre lies within 185 um of a cluster. The margin of 15 um takes up the bin's half diagonal of 7 um and the legaliser's spread of a cluster.

Clusters stand on a rectangular lattice over the whole core. Each lattice cell lies within 185 um of its centre and within 1.25 of square, which allows a pitch of up to about 260 um. Of these lattices, the one whose cluster count comes nearest the share from below is taken, because the floorplan keeps room for that share alone. A lattice point that falls on a macro, its halo or a placement blockage moves to the nearest free point of its own cell, so the lattice's rows go on up the channels and into the strips beside the macros. A moved point less than half a pitch from another is dropped. A cluster needs free rows of its own region for 20 um on every side, since the legaliser pushed a cluster set against a blockage edge about 40 um aside in a trial. A free point that the lattice leaves out of reach gets a further cluster, at the free point with room that reaches the most such points.

.. list-table:: Spare clusters of run r09 (commit 4c52e7b)
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Figure
   * - lattice
     - 20 columns by 8 rows, 171 × 214 um
   * - clusters
     - 113, of which 80 in the logic area, 4 in each channel, 4 in the strip east of the copy-count columns and 5 under the shorter macro columns
   * - share of the other cells
     - 2.22% placed, 2.08% after the clock tree, 2.06% routed
   * - farthest cell from a spare cell
     - 130.7 um placed, 139.9 um after the clock tree and routed
   * - farthest free point from a spare cell
     - 138.7 um placed, 182.0 um after the clock tree and routed

The clock tree's leaf buffers fill channels 0 and 4, and the legaliser then moves the clusters there by up to 190 um along the channel, which is why the farthest free point lies further out after the tree.

A1 respin
---------

A1 ships alongside A0 for the scheduler's next stepping and makes two changes. Each uses at most 30 gates, all taken from spares and routed on Metal1 and above, with no instance added or moved. Each is a script on the routed A0 database, proved equivalent to the patched RTL and signed off again at the same targets. An XOR of the A0 and A1 GDS must show no change on any layer below Metal1.

1. A copy enqueued to an empty queue raises its event in T, the cycle of the tail write, by loading the event register from the AD decision. A dequeue of that queue in T+1 takes its head from the hand-off register, where A0 answers empty. A copy written into an empty queue in T is then visible to a request in T or later.
2. A sticky copy-count underflow flag in ERROR bit 2, set as decision 4 states, readable and write-one-to-clear like the other error bits. The zero count read lies at the east end of the core and the register file at the west end, about 4 mm of wire apart, so the event passes two registers on the way (one beside the copy counts, one halfway) and the flag sits in the register file (finding R22). The three flops are spare scan flops, which keep their clock leaves and their places in their chains.

A0 keeps the following for A1.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item in A0
     - A0 use
     - A1 use
   * - hand-off register and its compare with the DQ queue (``handoff_match``, kept by name)
     - B2 and the empty answer
     - head bypass for a DQ in T+1
   * - AD decision: ``ad_was_empty`` kept by name, the admit as the input of ``enqueue_admit``, the queue in ``ad_queue``
     - EW registers
     - event register input
   * - event register placed beside AD
     - loaded from EW
     - loaded from AD
   * - B6 match ``departure_in_record`` and the zero count read ``count_read_zero``, kept by name
     - open-packet count, an assertion
     - qualify and set the underflow flag
   * - ERROR bit 2, reserved, with the clearing write ``error_write`` kept by name
     - reads 0
     - the flag and its read term
   * - 0.5 ns of slack on the DQ head path and the AD decision path
     - reserve
     - the added gates

Revision B0
-----------

B0 is the next all-layer revision. Its function is A1's, except that its core reset acts two ``clk`` edges later and its register port takes no transfer while the core is in reset (Resets). Its sources are the A0 RTL with both A1 patches, with B0's own changes kept as patches in ``b0/`` on top of them, so that neither A0's nor A1's sources change. It is laid out afresh in A0's outline with A0's pin shapes and pin order, which sign-off's frozen check holds against A0's final DEF, so that it takes the place of A0 or A1 in a chip. Macros, channels, the grid inside the core and every cell may move, and B0 carries spares in A0's mix and reach for its own metal-only changes. Every A0 target holds, and B0 adds one: at most 45.0 mW at the typical corner on the testbench's workload run at 7.8125 ns. Its clock latency is its own, and the integration notes give its difference from A0's.

The saving comes from the clock network and from register clock gating. Figures below are sign-off's power check and ``make power-split`` unless another source is named. Run r16 is the baseline: A1's sources laid out with A0's flow and settings, whose only change is that the nets A0 kept for A1's metal-only scripts are ordinary nets. Run r17 adds the channel spines alone, and run r18 is B0 with both changes. Run r19 is B0 again, with the open-in-reset term of the gates taken from the reset synchronizers (see Sign-off of B0 below) and laid out anew; it is the B0 that the README reports. The records are ``runs/r16_b0_baseline.rst``, ``runs/r18_b0.rst`` and ``runs/r19_b0.rst``.

.. list-table:: Power at the workload in mW
   :header-rows: 1
   :widths: 24 15 15 15 15 15

   * - Part
     - A0 (r14)
     - Baseline (r16)
     - Spines (r17)
     - B0 (r18)
     - B0 (r19)
   * - clock tree
     - 20.64
     - 21.01
     - 12.59
     - 10.28
     - 9.72
   * - clock gates
     - 0.30
     - 0.30
     - 0.30
     - 0.48
     - 0.48
   * - registers
     - 20.70
     - 20.77
     - 20.75
     - 13.40
     - 13.46
   * - SRAMs
     - 2.28
     - 2.28
     - 2.28
     - 2.28
     - 2.28
   * - other logic and leakage
     - 9.09
     - 9.35
     - 9.19
     - 8.91
     - 8.94
   * - total (``power_mw``)
     - 53.01
     - 53.69
     - 45.11
     - 35.34
     - 34.87

Clock network
~~~~~~~~~~~~~

The tree builder places the leaves of the channels' capture registers at the channels' mouths, because the channels are exclusive regions of their wrappers' cells and new buffers are kept out of them. In the baseline 189 of 240 such leaves drove one register over about 320 um of wire, and the channel and SRAM branches drew 9.0 mW. After the tree is built, each channel's clock sinks on free branches (capture registers of its group and the clock pins of the macros that face it, about 70 a channel) are taken off those leaves and put on a spine: a ``buf_16`` root at the mouth, up to two ``buf_8`` taps up the channel, and ``buf_4`` leaves of at most eight sinks within 120 um, all members of the channel's group. The root is hung higher up the tree while its sinks arrive late and gets delay cells while they arrive early, against the mean arrival of ``clk``'s registers.

.. list-table:: Clock network changes
   :header-rows: 1
   :widths: 30 35 35

   * - Change
     - Estimate (r14)
     - Measured
   * - a spine up each channel
     - about 7 mW
     - channel and SRAM branches 9.01 to 1.17 mW, total 53.69 to 45.11 mW (r16 to r17); spread inside each channel 0.03 to 0.08 ns
   * - a trunk from the west clock pin that never doubles back
     - not estimated
     - not built; the tree builder's trunk draws 3.03 mW in r18 and 2.35 mW in r19 against 3.91 mW in r16
   * - each per-queue gate at its registers, or cloned by region
     - none at the workload, up to 19 mW with every gate open
     - not built; with the tree builder's gate cloning allowed, a trial made no copy and the same tree
   * - larger leaf clusters on free branches
     - about 0.5 mW
     - not built; a trial of the tree alone with a cluster diameter of 160 um in place of 80 raised the mean leaf fanout from 4.4 to 4.8 and the tree's skew from 0.30 to 0.50 ns
   * - gated and free branches balanced to one mean
     - spread about 0.26 ns
     - spines balanced to the mean; the spread of ``clk``'s registers is 0.484 ns at slow in r18, 0.501 ns in r19 and 0.388 ns in r23 (0.302 ns in r16)

The project aims at a clock network of at most 14 mW at the workload and at a spread of ``clk``'s registers of at most 0.25 ns at slow. B0 meets the first (10.76 mW in r18, 10.19 mW in r19, 10.78 mW in r23) and misses the second (0.484 ns in r18, 0.501 ns in r19, 0.388 ns in r23). The late end of the spread is the registers behind the per-queue gates and the new gates, and the early end registers on free logic branches and behind new gates. With every gate open, the nets that the gates and their subtrees drive would switch 177 pF, about 32.5 mW at 1.2 V in r18 (an estimate; 183.9 pF and 33.9 mW in r19, 28.5 mW in r16), because B0 gates more registers.

Register clock gating
~~~~~~~~~~~~~~~~~~~~~

A free-running register draws about 5.7 uW at the workload and a register behind a closed gate about 0.1 uW. The baseline's instance table gives each free register's power and the toggle rate of its output, which bounds from below how often its enable loads. The gating was sized from that table register by register before the tree was rebuilt: the registers with a load enable in A1's RTL drew 13.0 mW, and gating them was estimated to save about 15 mW with their leaf buffers, less the gates' own power. Only registers with a load enable in A1's RTL are gated, each group of up to about 64 bits behind an ``iowa_clock_gate`` whose test enable is ``scan_en``, and a gate whose registers have an asynchronous reset opens in reset. The SRAM capture registers, which A1 loads every cycle because the macros hold their outputs between reads, stay free.

.. list-table:: Register gating, 62 gates (savings are estimates from the baseline's instance table)
   :header-rows: 1
   :widths: 42 8 32 18

   * - Registers
     - Gates
     - Enable
     - Estimated saving
   * - register file: limits of the eight profiles (296 bits)
     - 16
     - the profile's write
     - 2.34 mW
   * - register file: event counters (224 bits)
     - 14
     - low byte on the event, upper 24 bits on the event with the low byte at FF
     - 1.53 mW
   * - register file: operation, profile select, group write data, read data
     - 4
     - the write taken, the read data's load
     - 0.9 mW
   * - copy-count write queues (224 bits), record and sweep
     - 6
     - drain, count or close in the bank, the record's load, the sweep
     - 1.9 mW
   * - replicator: held packets, walk, skid, stage 2 and output copy (410 bits)
     - 6
     - pop or push of the entry, ``walk_active``, the stage's load
     - 2.7 mW
   * - enqueue input and its skid (192 bits)
     - 3
     - the stage's load and the entry's push
     - 1.25 mW
   * - admission's EW, AR and AD stages, dequeue request select
     - 7
     - the stage's registered valid bit
     - 2.3 mW
   * - queue manager's state registers
     - 2
     - the state's load
     - 0.3 mW
   * - AXI address, data and response registers
     - 4
     - each handshake
     - 0.35 mW

The estimates add up to about 13.5 mW against the 9.5 mW that the tree and the gating had to reach together. The free FIFO's entries and the allocator's recycle, popped-slot and list-head arrays stay free (about 2.2 mW of estimate): with a gate for each element, sign-off's reading of the RTL takes each array for a memory written on several clocks, which it cannot map, and its rtl check stops (a first run of B0). The copy-count queues and ``s_axi_rdata``, which A1 writes every cycle with their own value when not loaded, are gated on that load condition, so the gate stands for an enable that the equivalence check proves, and no macro's hold is assumed.

Worst paths
~~~~~~~~~~~

A rebuilt tree changes the clock skew of every path, so the worst setup paths were listed before the tree was changed (``make path-skew``, the 100 worst endpoints at slow with sign-off's extraction). On A0's final layout the worst 100 have +0.042 to +0.323 ns of slack. Their capture-minus-launch skew, taken from the early capture and late launch arrivals as the timer takes them, is −1.193 to −0.120 ns, and from the mean arrivals −1.000 to +0.121 ns with a mean of −0.012 ns. None of them leans on skew: 81 are SRAM read paths into the capture registers, 16 run from the queue state and admission registers into the queue's byte and count registers, and 3 are enables of per-queue gates, which lose about 1.0 ns to the gate's own subtree. They are given to placement and to the spines, with no skew on purpose, so no power is spent on skew:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Paths
     - A0, slack and skew
     - B0 (r19), slack and skew
     - Given to
   * - SRAM read into its capture registers
     - +0.212 to +0.323 ns, −0.27 to −0.19 ns
     - +0.266 to +0.293 ns, −0.26 to −0.23 ns
     - placement (capture registers fixed beside their pins) and the spine, which puts both ends on one leaf group
   * - queue state, admission and dequeue registers to the byte, count and list registers
     - +0.042 to +0.320 ns, −0.23 to −0.12 ns
     - +0.050 to +0.292 ns, −0.36 to −0.10 ns
     - placement
   * - enables of the per-queue gates
     - +0.114 to +0.290 ns, −1.19 to −1.01 ns
     - +0.033 to +0.227 ns, −1.26 to −1.11 ns
     - placement; the gates' subtrees stay as the tree builder makes them

Sign-off's setup slack at slow is +0.057 ns on A0, and on B0 +0.054 ns in r18, +0.010 ns in r19 and +0.058 ns in r23, where B0 is laid out again with the core reset change. The worst of B0's paths in r19 is an enable of a per-queue gate; the flow read it 0.023 ns kinder than sign-off, inside the routed repair's margin of 0.03 ns.

Sign-off of B0
~~~~~~~~~~~~~~

``signoff/iowa_mqm_b0.toml`` includes the locked B0 limits, which name the workload run by its plusargs, ``+test=workload +a1``. B0's bench repeats A1's runs, each with ``+a1`` (the reference model's A1 rules); without ``+a1`` the workload run fails on A1's function (561 errors, events one cycle earlier than A0's rules allow). Power, IR drop and the power goal of B0 come from this configuration. Until release 1.1 the limits named the run ``test=workload``, which is not a run of B0's bench, and a separate power configuration ran those checks with the run's plusargs (runs r16 to r21).

B0's design description defines ``IOWA_CORE_RESET_EDGES`` as 4 for the bench, so that every reset window of the bench and the reference model follows B0's core reset. The ``reset_port`` run holds B0's register port to the rule that no transfer is taken at an ``axi_clk`` edge at which the core is in reset. The design's list already has the twelve runs that sign-off allows, so the configuration adds that run as an extra bench, which counts for coverage and mutants. ``make b0-sim`` and ``make b0-sim-netlist`` run it on B0's RTL and final netlist. A0 and A1 fail it, because they keep the fault.

The gates that open in reset first took the core reset, after the test-mode mux, into their enables. Synthesis then built that reset net with the raw ``rst_n`` beside the mux (``rst_n`` and the synchronizer's last stage into one AND term, which case analysis on ``test_mode`` cannot remove), and sign-off's crossings check found the pin reaching 6,787 gate and register pins in r18. Since commit 8c45318 (``b0/b0_reset_sync_gates.patch``) the gates take ``sync_reset_n`` from each reset synchronizer instead: the register that drives the reset in functional operation (for the core, the last of the two registers behind the synchronizer), and high in test mode, where the tester's reset clears the registers directly and each gate keeps its own enable. The reset pin then reaches only the synchronizer's first stage and the test mux, and the crossings check passes (r19). The equivalence with A1's RTL (with B0's reset change, ``b0/b0_core_reset_delay.patch``) holds with ``test_mode`` free; a first version that took the last stage alone differed from A1 in test mode, where a gate stayed open after the pin's release.


Verification
------------

The protocol models run the pipeline cycle by cycle at the smallest size at which requests collide (``make model``). The messages model checks the interface's messages (events, requests, responses with their last and empty flags, handle returns) against a scheduler and a buffer manager. The pipeline model has every table and only the bypasses and stalls listed above, with switches for the A1 event timing and for each decision. The models check ownership of slots and handles, data, order and deadlock, and each counterexample that they give becomes a testbench case.

The self-checking testbench is written from this document and the IOWA-MQM interface, by an engineer other than the RTL's author. Its runs are:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Checks
   * - workload
     - sustained one copy enqueued and one descriptor dequeued a cycle (FIGURE enqueued_per_cycle, FIGURE dequeued_per_cycle), after a phase that leaves every free slot on the free lists, and activity for power
   * - hazards
     - enqueue and dequeue of one queue at depths 0 to 3 in every relative cycle from −3 to +3, and copies held in AD for long times
   * - multicast
     - pruning, hairpin, copy order, edit pointers, departures of the open packet, and no underflow on normal traffic
   * - departures
     - departures of one packet at spacings of 1 to 6 cycles
   * - count_banks
     - handles in order and all handles in one bank, each handle returned once, the rate reported
   * - free_stall
     - ``free_ready`` low for 5,000 cycles under multicast overload, then released
   * - full_slots
     - all 2,048 slots taken, with walks held for a slot
   * - resets
     - each reset alone and both together at their minimum length, from a random start state, in mid-traffic and in each cycle of a register access, an access in the first cycle after each reset ends, and a buffer-manager model whose handle pool persists across the core reset
   * - registers
     - the registers, the queue windows and the group table over AXI4-Lite

A scan shift simulation through all chains and a short four-state simulation, in which no control output is unknown after reset, run beside the testbench.

Estimates and status
--------------------

These are the plan's estimates. Trial synthesis and placement replace them.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Estimate
   * - instances at 256 queues
     - about 105,000
   * - standard-cell area
     - 3.2 to 3.4 mm2
   * - core outline
     - 4,100 × 2,050 um
   * - slack on DQ, AR and AD at the slow corner
     - about 1.3, 2 and 2 ns before the 0.5 ns reserve
   * - spare clusters
     - about 218

The measured figures that replace these estimates follow.

RTL freeze
~~~~~~~~~~

The RTL is frozen as of commit 1a9e79e, which set NUM_QUEUES to 144 and made the capture registers load in every cycle. The outline was then frozen from the routed layout of run r05, as the floorplan section gives. Any later RTL change needs a reason from a sign-off report, a review finding or a failing test, and a note in runs/.

One change has been made since, for a reason from a sign-off report. Run r08 missed setup by 0.267 ns at the slow corner on 30 endpoints, all of them enables of the queue file's clock gates. Each path ran from a registered queue number (admission's EW queue, the dequeue request and its later stages, the register port's address) through a compare with the gate's own queue number and the or of the seven writes into the gate. A gate's clock pin sits about 1.2 ns earlier in the tree than the flops behind it, so these paths have that much less time than a path between flops. Every writer of the queue file now also keeps its queue number decoded in a register of its own, loaded together with the number, as 16 one-hot lines for the low four bits and one line for each group of 16 queues (25 lines at 144 queues, ``iowa_queue_decode``). A queue's write enable is then an and of two of these lines, with no compare. The decoded registers are the EW queue and the hand-off queue in admission, the request queue and its three later stages in the dequeue unit (stage 3 serves the link return, whose queue always equals it), and the operation address of the register file. This adds 175 flops and removes 1,008 eight-bit compares. Assertions check each decoded register against its queue number whenever the write it serves is valid.

The same change keeps by name the nets that A1 connects to (the A1 table below), because synthesis had dropped every one of them. The AD stage now also decides whether its queue is empty or holds one copy (``ad_was_empty``, ``ad_was_single``) and EW registers the two results, where EW compared the registered count before. Keeping ``hidden`` by name cost 1,700 cells in synthesis, so A1 finds it through ``handoff_match``.

The SRAM wrappers then gave each BIST input its functional twin's net in place of a tie cell, for the router reports of runs r10 and later (finding R21).

Measured results
~~~~~~~~~~~~~~~~

The figures below come from run r11 (the layout of commit 4f06c96, the first that sign-off passes) unless named. The first synthesis counted about 470 cells a queue, and 144 queues, one service queue for each port, brought the placed instances nearest 105,000. Timing figures are sign-off's, on its own extraction.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Target
     - Measured
   * - instances
     - about 105,000
     - 113,051 routed without fillers, 87,424 synthesized
   * - outline and utilization
     - 2:1 at 62% with spares
     - core 3,419.04 × 1,708.56 um, frozen
   * - worst setup slack, func, slow
     - ≥ 0
     - +0.057 ns (run r08: -0.267 ns, into the per-queue clock gates)
   * - worst hold slack, fast
     - ≥ 0
     - +0.040 ns
   * - slack on the DQ head and AD decision paths
     - ≥ 0.5 ns
     - 0.974 ns and 0.928 ns (``make a1-reserve``)
   * - static IR drop, each rail
     - ≤ 3%
     - 0.26% VDD, 0.16% VSS
   * - enqueued and dequeued per cycle
     - 1.0
     - 1.0 and 1.0 (bench run workload)
   * - spare clusters
     - about 2% of the cells, every free point within 200 um
     - 113 clusters, 2.06% routed, farthest cell 134.8 um; farthest free point 182.0 um in run r09, before the spares were fixed in place

Known limits
------------

A0's clock tree stays as built, since its layout is frozen, and A1 keeps it. Revision B0 (above) makes the changes listed at the end of this section. The figures below come from run r14, which read the layout and power check of run r13. None of them breaks a target, and no change follows in this revision.

The clock network draws 20.9 mW of the 53.0 mW at the testbench workload, as much as the registers themselves (20.7 mW). The branches to the 363 capture registers in the channels and the 34 SRAM clock pins take 9.4 mW of it, because most of their leaf buffers drive a single register over about 320 um of wire. The gated subtrees draw 0.6 mW only because the workload keeps most per-queue gates closed. With every gate open they would draw about 29 mW (an estimate that no workload has measured).

The spread of ``clk``'s registers is 0.379 ns at the slow corner, against the tree's own aim of 0.15 ns. The specification sets no limit on it, and sign-off's clock check passes. Each of the 144 per-queue clock gates clocks 73 registers spread over a box of about 2.6 mm, so a gated register arrives about 1.0 ns after its gate and 0.094 ns later than a free register on average. The late end of the spread is the gated registers. The early end is two channel registers, which the tree reaches 0.061 ns before any other. The tree above the channels runs 1.7 times the direct distance from the clock pin, since its first levels go east and come back.

.. list-table:: Changes for the next all-layer revision (estimates, run r14)
   :header-rows: 1
   :widths: 40 60

   * - Change
     - Estimated gain
   * - a spine of leaf buffers up each channel, each serving several capture registers
     - about 7 mW, and up to 0.061 ns off the early end of the spread
   * - each per-queue gate placed beside its registers, or cloned for groups of them
     - about 0.4 mW at the testbench workload, up to about 19 mW with every gate open
   * - gated and free branches balanced to one mean
     - spread to 0.304 ns, about 0.26 ns with the channel spine
   * - leaf clusters of about seven registers on free branches
     - about 0.5 mW
