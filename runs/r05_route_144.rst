r05: the first routed layout, at 144 queues
============================================

NUM_QUEUES went from 160 to 144 (one service queue for each port), which brought the placed instances from 112,999 to 102,890. The capture registers of the SRAM wrappers now load in every cycle, because the macros hold their outputs until the next read. Their enable mux had stood between the group table's output and its register, and that path was the worst at placement (-1.09 ns).

Global route of the 144-queue placement still overflowed. The congestion report put the overflow in the channels between the macro columns (vertical, over the lower macros' address pins around y = 1,000 um) and in the logic just south of the row (horizontal). About 200 nets leave each channel, against roughly 240 vertical tracks in a 100 um channel at the stock layer adjustments. The channels went to 130 um, which the east margin of the core allowed, the placement density to 0.58 (the logic area averages about 0.52, so the placer had left holes and packed the rest), and the layer adjustments to 0.4, 0.3, 0.1 and 0.1 on Metal2 to Metal5.

=================================  ==========================  =====================
Global route of the clock tree     Tracks over capacity        Placed WNS, slow (ns)
=================================  ==========================  =====================
100 um channels, stock settings    37,956                      -0.306
adjustments 0.3, 0.3, 0.1, 0.1     13,718                      -0.306
130 um channels, density 0.58      3,870                       -0.221
=================================  ==========================  =====================

The overflow counts are sums over the router's congestion report, made by a scratch script outside the repository. With the last settings global route finished, and detailed routing ended with no violation after 27 iterations (22 minutes on 8 threads) and no antenna violation.

The final report then showed a hold miss of 0.65 ns between clk and axi_clk. It was false. Extraction without ``-for_timing`` leaves timing on the estimates, and the final stage, the stage gate, the views and the clock-tree report had made no estimate first, so they timed the layout with no wires at all. With the extraction in force the layout missed setup by 0.117 ns at the slow corner and had 24 slew misses. A new stage, ``5_eco``, repairs the routed layout against the extracted wires, routes the touched nets again and checks antennas. It ended at +0.065 ns of setup and +0.035 ns of hold with no router violation, in 2.5 minutes. Sign-off read that layout in run r06.
