r01: first synthesis and the queue count
========================================

The whole RTL was synthesized at the planned NUM_QUEUES of 256 with the functional constraints and the slow library.

======================  ===========  ==================  ============
NUM_QUEUES              Cells        Registers           Mode
======================  ===========  ==================  ============
128                     75,579       12,499              area only
192                     104,669      17,196              area only
256                     140,638      21,857              timed
160                     95,216       14,849              timed
======================  ===========  ==================  ============

The queue file costs about 470 cells a queue, so 256 queues came to 140,638 cells before scan, spares, the clock tree and repair, against the planned 105,000 instances after placement. NUM_QUEUES was set to 160, the nearest step of 4 that leaves room for that growth. Run r04 then placed 112,999 instances, macros and spares included, which is 7.6% over the plan. A further step down (148 or 152 queues) would come nearer and is open.

At 256 queues the timing report put 17 gates between the ``free_ready`` input and the free FIFO's entries (-0.775 ns). The FIFO was rewritten so that ``free_ready`` steers only the last mux of each entry.
