r02: trial placement at 256 queues
==================================

The first placement on the designed floorplan, with scan flops swapped in, 216 spare clusters and 16 stitched chains.

=================  ==============  ==============  ================
Stage              Setup WNS (ns)  Setup TNS (ns)  Hold WNS (ns)
=================  ==============  ==============  ================
placement          -0.318          -8.95           -0.298 (no repair)
clock tree         -0.668          -101.28         +0.060
=================  ==============  ==============  ================

The worst paths ran from the descriptor capture registers in the north channels across the die to admission's byte arithmetic and to the free FIFO. The clock tree of clk reached 22,213 sinks with 2.52 to 2.73 ns of latency and 215 ps of register slew, over the 150 ps that sign-off allows at the typical corner. This run was made before NUM_QUEUES was reduced and is kept for comparison of the floorplan only.
