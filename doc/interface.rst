IOWA-MQM interface
==================

IOWA-MQM takes stored-packet descriptors from the buffer manager, makes one copy for each egress port of a multicast group or a single copy for a unicast packet, admits or drops each copy against its queue's threshold profile, and links admitted copies into egress queues. The egress scheduler is told when a queue becomes non-empty and asks for descriptors by queue number. A stored packet's handle goes back to the buffer manager once its last copy has left. Registers, threshold profiles and the multicast group table are reached over AXI4-Lite.

Every port is sampled or driven at the rising edge of its clock. In the tables below Q is the queue-number width, ``$clog2(NUM_QUEUES)``, which is 8 at the planned 256 queues.

Clocks and resets
-----------------

======================  ======  ==============================================================
Port                    Dir     Description
======================  ======  ==============================================================
``clk``                 in      core clock, 128 MHz (7.8125 ns)
``axi_clk``             in      register port clock, ``clk`` divided by two, rising edges aligned with rising edges of ``clk``
``rst_n``               in      core reset, active low, at least 8 ``clk`` cycles
``axi_rst_n``           in      register port reset, active low, at least 4 ``axi_clk`` cycles
======================  ======  ==============================================================

Both resets may be asserted and released at any time and in any order. They are synchronized inside the block. A reset that takes effect N edges of its own clock after the pin falls, where the pin is first low at edge E, holds the logic behind it in reset from just after edge E + N − 1, so that logic takes no transfer at edge E + N or later. It ends N edges after the pin rises in the same way. N is given below.

=============  ======================  ==========================================
Reset          A0 and A1               B0
=============  ======================  ==========================================
``rst_n``      2 ``clk`` edges         4 ``clk`` edges
``axi_rst_n``  2 ``axi_clk`` edges     2 ``axi_clk`` edges
=============  ======================  ==========================================

In B0 the register port learns of a core reset two ``clk`` edges before the core enters it. ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` fall at the first ``axi_clk`` edge after edge E + 1, so the last ``axi_clk`` edge at which the port can take a transfer is E + 2 or E + 3, and no transfer is taken while the core is in reset. In A0 and A1 the readies fall only at the first ``axi_clk`` edge after the core has entered reset, so the port can take a transfer at that edge and answers it with SLVERR.

Enqueue link (``enq_``)
-----------------------

===============  ===  ==============================================================
Port             Dir  Description
===============  ===  ==============================================================
``enq_valid``    in   a descriptor is offered
``enq_ready``    out  the block takes the descriptor at this edge if ``enq_valid`` is high
``enq_data``     in   64-bit stored-packet descriptor, below
===============  ===  ==============================================================

A descriptor is transferred in each cycle in which ``enq_valid`` and ``enq_ready`` are both high. ``enq_valid`` may fall, and ``enq_data`` may change, in a cycle in which ``enq_ready`` is low. ``enq_ready`` comes from a register. It is low while ``rst_n`` is asserted, until the copy-count memory has been cleared after reset (``STATUS.INIT_DONE``), while ``CONTROL.ENQ_ENABLE`` is 0, while the input buffer is full, and while the free FIFO could not take every handle that the pipelines may still deliver.

===========  =======  ====================================================================
Bits         Name     Meaning
===========  =======  ====================================================================
10:0         HANDLE   stored-packet handle, 0 to 2,047
24:11        LENGTH   packet length in bytes
27:25        CLASS    traffic class
31:28        INGRESS  ingress port, 0 to 15
32           MCAST    1 for multicast, 0 for unicast
42:33        TARGET   multicast group (0 to 1,023), or unicast queue number
58:43        EDIT     edit pointer of a unicast packet (a multicast copy takes its own)
61:59        META     metadata, carried to every copy
62           HAIRPIN  multicast only: 1 keeps the ingress port in the bitmap
63           NODROP   1 admits every copy whatever the queue's counts
===========  =======  ====================================================================

The buffer manager must not send a handle again before the block has returned it on ``free_``. A handle sent twice while live gives undefined results.

Replication
-----------

A unicast descriptor gives one copy for queue ``TARGET``. If ``TARGET`` is ``NUM_QUEUES`` or more, the packet is discarded whole, ``ERROR.BAD_QUEUE`` is set and the handle is returned.

A multicast descriptor reads entry ``TARGET`` of the group table. Bit p of the entry's port bitmap asks for a copy to port p. The ingress port's bit is cleared unless ``HAIRPIN`` is 1. Copies are issued one a cycle in ascending port order, and the copy for port p goes to queue ``8 * p + CLASS``. Its edit pointer is the entry's edit base plus p, modulo 2^16. A packet whose pruned bitmap is empty is discarded whole and its handle is returned. A descriptor that makes no copy takes one walk cycle, as one copy would. Queues 128 and above are reached only by unicast descriptors.

The per-copy descriptor sent on ``deq_rsp_data`` is:

===========  =======  ====================================================================
Bits         Name     Meaning
===========  =======  ====================================================================
10:0         HANDLE   stored-packet handle
24:11        LENGTH   packet length in bytes
27:25        CLASS    traffic class from the input
28           SINGLE   1 when the packet made exactly one copy before admission (unicast, or one bit left in the pruned bitmap)
44:29        EDIT     edit pointer
47:45        META     metadata from the input
===========  =======  ====================================================================

Admission
---------

Each queue has a 3-bit profile number (``QUEUE_PROFILE``). A copy is admitted when its queue's descriptor count is below the profile's ``DESC_LIMIT`` and its byte count is below the profile's ``BYTE_LIMIT``, or when ``NODROP`` is set. Otherwise the copy is dropped and counted in ``DROP_COUNT``. The counts that a copy is judged against include every copy of that queue admitted ahead of it. A dequeue reduces the descriptor count at some cycle between its request and its response, and the byte count by the response at the latest, so a copy judged while a dequeue of its queue is in flight may see either value. A change of a profile or of a queue's profile number applies to copies judged after the register write's response. Copies judged while the write is in flight may use either value.

Copies of one queue are sent in the order in which they were admitted. Copies of one packet are admitted in ascending port order, and packets in their order on ``enq_``.

With the enqueue pipeline idle, the first copy of a descriptor taken in cycle E is written into its queue in cycle E+7, and copy k (k = 0 for the first issued, dropped copies included) in cycle E+7+k. Unicast descriptors take the same time. Later descriptors follow the last copy of the one before without a gap. A register access to the group-table bank of a lookup, a full copy-count write queue, no descriptor slot at hand (none in the recycle FIFO, the popped-slot buffer or the never-used count, which also happens for a cycle now and then while the free lists refill after every slot has been in use), and a free FIFO without room for the handle that a packet's last copy may free each delay the walk, and no copy is dropped for want of a slot. The last of these holds while ``free_ready`` has kept the free FIFO nearly full, so the walk then stops together with ``enq_ready`` and ``deq_req_ready``.

Queue events (``event_``)
-------------------------

A queue holds no descriptor at the start of cycle T when every copy written into it before T has been returned to a request taken in cycle T−2 or earlier. The rule below uses this.

================  ===  ==============================================================
Port              Dir  Description
================  ===  ==============================================================
``event_valid``   out  a queue has become non-empty
``event_queue``   out  Q-bit queue number
================  ===  ==============================================================

When a copy is written in cycle T into a queue that held no descriptor at the start of cycle T, ``event_valid`` is high for one cycle in cycle T+1 with that queue's number. There is no ready: at most one queue becomes non-empty per cycle.

Dequeue requests (``deq_req_``) and responses (``deq_rsp_``)
------------------------------------------------------------

==================  ===  ==============================================================
Port                Dir  Description
==================  ===  ==============================================================
``deq_req_valid``   in   a dequeue is requested
``deq_req_ready``   out  the block takes the request at this edge if ``deq_req_valid`` is high
``deq_req_queue``   in   Q-bit queue number
``deq_rsp_valid``   out  a response is presented, for one cycle
``deq_rsp_queue``   out  the queue of the request
``deq_rsp_last``    out  the queue held no descriptor after the response was formed, below
``deq_rsp_empty``   out  no descriptor was returned
``deq_rsp_data``    out  48-bit per-copy descriptor, zero when ``deq_rsp_empty`` is 1
==================  ===  ==============================================================

A request is taken in each cycle R in which ``deq_req_valid`` and ``deq_req_ready`` are both high, and its response is presented in cycle R+5 exactly. Requests may be made in every cycle. A queue must not be named in two consecutive cycles, because its head is rewritten from the link memory only two cycles after a dequeue. A request for the queue that the request of the previous cycle named gets an empty response and leaves the queue unchanged. ``deq_req_ready`` comes from a register and is low while ``rst_n`` is asserted, until ``STATUS.INIT_DONE``, and while the free FIFO could not take every handle that the pipelines may still deliver. There is no ready on the response, because the scheduler asks only for what it can take.

A request taken in cycle R returns the oldest copy of its queue that no earlier request has returned, among the copies that are visible to it. A copy written in cycle T is visible to the request if the queue held another descriptor at the start of cycle T and R is T or later, or if the queue was empty at the start of cycle T and R is T+1 or later. When no copy is visible, the response has ``deq_rsp_empty`` at 1. A request for queue ``NUM_QUEUES`` or above gets an empty response with ``deq_rsp_last`` at 1 and sets ``ERROR.BAD_REQUEST``.

``deq_rsp_last`` is valid on every response, empty ones included. It is 1 when the queue's descriptor count, taken after every copy written up to cycle R+4 and every request taken up to cycle R+3, is zero. ``deq_rsp_empty`` says only that this request found nothing. It never says that the queue is empty now. A scheduler keeps its set of non-empty queues as follows: an event sets the queue's bit, a response with ``deq_rsp_last`` at 1 clears it, and an event and a last flag for one queue in the same cycle leave the bit set. Kept so, the set never leaves a queue that holds a descriptor without its bit.

Only a request that is taken counts. The request of the previous cycle, in the rule on consecutive requests above, is the request taken in the previous cycle, so a request offered but not taken changes nothing. ``deq_req_valid`` may fall, and ``deq_req_queue`` may change, in a cycle in which ``deq_req_ready`` is low.

Handle return (``free_``)
-------------------------

================  ===  ==============================================================
Port              Dir  Description
================  ===  ==============================================================
``free_valid``    out  a handle is offered
``free_ready``    in   the buffer manager takes it at this edge if ``free_valid`` is high
``free_handle``   out  11-bit handle
================  ===  ==============================================================

Every handle taken on ``enq_`` is returned exactly once: after the last of its admitted copies has been sent on ``deq_rsp_``, or after its walk has ended if no copy was admitted. A handle can be offered from the cycle in which the response that carries its last admitted copy is presented. The order of returns is free. A handle stays offered until it is taken. ``free_ready`` may be held low for any time. The block then stops taking descriptors and requests before its free FIFO (16 entries) could overflow, and loses nothing.

Register port (``s_axi_``)
--------------------------

An AXI4-Lite slave on ``axi_clk`` with a 16-bit byte address and 32-bit data. The protection signals are not used.

==================  ===  ==============================================================
Port                Dir  Description
==================  ===  ==============================================================
``s_axi_awvalid``   in   write address valid
``s_axi_awready``   out  write address ready
``s_axi_awaddr``    in   write byte address, 16 bits
``s_axi_wvalid``    in   write data valid
``s_axi_wready``    out  write data ready
``s_axi_wdata``     in   write data, 32 bits
``s_axi_wstrb``     in   write strobes, 4 bits
``s_axi_bvalid``    out  write response valid
``s_axi_bready``    in   write response ready
``s_axi_bresp``     out  write response (``00`` OKAY, ``10`` SLVERR)
``s_axi_arvalid``   in   read address valid
``s_axi_arready``   out  read address ready
``s_axi_araddr``    in   read byte address, 16 bits
``s_axi_rvalid``    out  read data valid
``s_axi_rready``    in   read data ready
``s_axi_rdata``     out  read data, 32 bits
``s_axi_rresp``     out  read response (``00`` OKAY, ``10`` SLVERR)
==================  ===  ==============================================================

The slave holds one write and one read at a time. Write address and write data are taken independently, in either order or together. ``s_axi_awready`` and ``s_axi_wready`` are high while their channel holds nothing and neither reset is asserted. Once both halves are taken, the write is performed and answered on the B channel, and both channels stay not ready until the response has been taken. ``s_axi_arready`` is high while no read is held and neither reset is asserted, and stays low from the read's handshake until its data has been taken. Response latency is not fixed. The two low address bits are ignored.

Every register and window entry is one 32-bit word, and address bits 1 and 0 are ignored. A write whose ``s_axi_wstrb`` is not ``1111`` changes nothing and gets SLVERR. A write to a read-only register changes nothing and gets OKAY. An address that the map below does not name, or a queue window entry for queue ``NUM_QUEUES`` or above, gets SLVERR, and a read there returns zero.

A write and a read that are held together may be performed in either order, whether or not they name the same address. A master that needs the new value must wait for the write response before it issues the read.

Register map
------------

Every register is 32 bits wide. Bits not named read zero and ignore writes.

==========================  ==============  ====  ============================================================
Address                     Name            Type  Fields (reset value)
==========================  ==============  ====  ============================================================
``0x0000``                  ID              RO    [31:16] 0x494F, [15:0] NUM_QUEUES
``0x0004``                  CONTROL         RW    [0] ENQ_ENABLE (0): 1 lets ``enq_ready`` rise
``0x0008``                  STATUS          RO    [0] INIT_DONE (0): the copy-count memory has been cleared after reset; [27:16] FREE_SLOTS (2,048): descriptor slots not holding an admitted copy
``0x000C``                  ERROR           W1C   [0] BAD_QUEUE (0): a unicast descriptor named a queue at or above NUM_QUEUES; [1] BAD_REQUEST (0): a request named a queue at or above NUM_QUEUES; [2] reserved, reads 0
``0x0010``                  ENQ_COUNT       RO    descriptors taken on ``enq_``
``0x0014``                  ADMIT_COUNT     RO    copies admitted
``0x0018``                  DROP_COUNT      RO    copies dropped by admission
``0x001C``                  DISCARD_COUNT   RO    packets discarded whole (empty pruned bitmap or bad queue)
``0x0020``                  DEQ_COUNT       RO    responses that carried a descriptor
``0x0024``                  EMPTY_COUNT     RO    responses with ``deq_rsp_empty``
``0x0028``                  FREE_COUNT      RO    handles taken on ``free_``
``0x0100 + 8p``             DESC_LIMIT      RW    [11:0] (2,048): descriptor limit of profile p, p = 0 to 7
``0x0104 + 8p``             BYTE_LIMIT      RW    [24:0] (0x1FFFFFF): byte limit of profile p
``0x1000 + 4q``             QUEUE_PROFILE   RW    [2:0] (0): profile of queue q
``0x2000 + 4q``             QUEUE_COUNT     RO    [11:0]: descriptors held by queue q
``0x3000 + 4q``             QUEUE_BYTES     RO    [24:0]: bytes held by queue q
``0x4000 + 4g``             GROUP           RW    group table entry g, g = 0 to 1,023: [15:0] port bitmap, [31:16] edit base (not reset)
==========================  ==============  ====  ============================================================

ERROR bits are set by hardware and cleared by writing 1 to them. A bit set by hardware in the same cycle as a clearing write stays set. Bit 2 is reserved for a copy-count underflow flag and reads 0 in this revision. The counters are 32 bits wide, wrap, and are cleared by ``rst_n`` alone.

A group-table write takes effect for lookups made after it has reached the table. A packet taken on ``enq_`` between the write's address handshake and its response may see the old entry or the new one, never a mix. A packet taken after the response sees the new entry.

Queue windows read the queue's state at some cycle between the read's address handshake and its data. A queue count read while the queue is busy may therefore be any value that the queue held in that time.

Counter and STATUS reads return the value at some cycle between the read's address handshake and its data. A counter counts an event no earlier than its cycle and no later than two cycles after it. The cycle of a copy, admitted or dropped, is the one in which it is written. A discarded packet is counted no earlier than the cycle in which its descriptor is taken and no later than the cycle in which it would be written. FREE_SLOTS counts a copy's slot as held from the cycle in which the copy is written through the second cycle after the request that returns it. A CONTROL write acts on ``enq_ready`` by the first cycle in which its write response is presented.

Scan
----

==================  ===  ==============================================================
Port                Dir  Description
==================  ===  ==============================================================
``scan_en``         in   shifts every scan chain and enables every clock gate
``test_mode``       in   takes both resets from their pins, for the tester
``scan_in``         in   16 chain inputs
``scan_out``        out  16 chain outputs
==================  ===  ==============================================================

Both are held low in functional operation. Chains 0 to 14 are clocked by ``clk`` and chain 15 by ``axi_clk``, at 25 MHz in shift mode.

Reset behaviour
---------------

``rst_n`` alone clears every queue, the descriptor allocator, the pipelines, the free FIFO, the counters, the error flags, the profiles, the queue profile numbers and ``CONTROL``, and then clears the copy-count memory, which takes 512 cycles after the reset ends. During the reset and the clearing, ``enq_ready`` and ``deq_req_ready`` are low and ``event_valid``, ``deq_rsp_valid`` and ``free_valid`` are low. Responses owed to requests taken before the reset are not sent. The block forgets every handle that it held, and returns none of them: asserting ``rst_n`` releases all handles, so the buffer manager must be reset with the block or reclaim every handle that it had sent before sending again. The group table keeps its contents. While the core is in reset the register port takes no transfer, except in A0 and A1 at the edge given under Clocks and resets. An access that the port had taken and not yet answered when the core entered reset is answered with SLVERR, and a write among them may or may not have been performed.

``axi_rst_n`` alone clears the register port. Responses still owed are dropped, since the master is taken to be reset with it. A write that had reached the core's registers before the reset took effect is performed whole or not at all. The core goes on moving traffic.

When both resets are asserted together, each does as above. The first transfer may be offered in the first cycle after the corresponding ready rises.

Revision A1
-----------

The metal-only respin A1 changes two things that are seen at the ports. Everything else is as above.

A copy written in cycle T into a queue that held no descriptor at the start of cycle T raises ``event_valid`` in cycle T, not T+1. Such a copy is visible to a request taken in cycle T or later, whether or not the queue was empty, so a request taken in the cycle of the event finds it.

``ERROR`` bit 2 becomes UNDERFLOW, set when a copy leaves and its stored packet's copy count is already zero. A departure of a packet whose copies are still being issued is counted apart until the packet's last copy has been judged, and never sets the flag. The bit is cleared by writing 1, like the others.

