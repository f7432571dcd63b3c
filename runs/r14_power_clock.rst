r14: power split and clock branches of A0
==========================================

A0's layout is frozen, so its clock tree stays as it is in this release. This run measures where the 53.0 mW of sign-off's power check go and which branches of the clock tree set the 0.379 ns spread of ``clk``'s registers, as figures for the next all-layer revision. Nothing in the design or the flow changes.

It read run r13's A0 layout and sign-off output: the power folder and ``report.json`` of ``make signoff`` on a clean checkout of commit 4234422, and the database ``build/iowa_mqm/6_final.odb``, which has the same checksum as that clean build's (and so has its final DEF). The scripts ran on the working tree of commit 718f901, with 4 threads, where ``R13_BUILD`` is the build folder of run r13's clean checkout and ``ANALYSIS`` a scratch folder outside the layout's build:

.. code-block:: text

   make clock-branches power-split THREADS=4 ANALYSIS_DIR=ANALYSIS \
     POWER_DIR=R13_BUILD/iowa_mqm/signoff/power CLOCK_PICTURE=runs/r14_clock_branches.png

``scripts/clock_branches.tcl`` traces the clock network in the database from the ``clk`` and ``axi_clk`` ports through every buffer, inverter and clock gate (kind by the cell's Liberty function, gates by their clock pin) to the register and SRAM clock pins. It extracts the layout as the clock-tree report does (``extract_corners``, the kit's rules at nominal with the capacitance scaled by 1.12 at slow) and takes each arrival at slow as the mean of the early and late times, which is that report's method. The trace finds 5,519 cells, 13,944 ``clk`` registers, 110 ``axi_clk`` registers and 34 SRAM clock pins, and no other load. Its register set is the timer's, which the script checks. It reproduces the report's figures exactly: 13,944 registers from 2.197 to 2.576 ns, 0.379 ns, and 0.240 ns behind the gates and 0.304 ns on free branches. The trace and the extraction take 14 s, the tables and picture 4 s.

Power split
-----------

``scripts/power_split.py`` sorts every row of the power check's instance table by the trace: clock-tree buffers, clock gates, registers, SRAMs and the rest. Leakage is taken out of each part and shown as one row. The script fails unless every traced cell is in the table and every sum is within 0.1% of the check's own figure. All are exact (off by less than 0.0001%), so the traced network is the cell set that sign-off counts as its clock power. The clock list that the power check writes beside its table (``clocks.log``) names the same 5,519 cells.

=========================  =========  ========  =========  ========  =======
Part                       Instances  Internal  Switching  Total     Share
=========================  =========  ========  =========  ========  =======
clock tree (buffers)       5,375      10.548    10.095     20.644    38.9%
clock gates                144        0.294     0.007      0.301     0.6%
registers                  14,054     19.989    0.708      20.697    39.0%
SRAMs                      18         2.275     0.006      2.281     4.3%
other logic                275,280    1.597     7.465      9.062     17.1%
leakage, every instance                                    0.027     0.1%
total                      294,871    34.704    18.281     53.012    100%
=========================  =========  ========  =========  ========  =======

Figures in mW. The sums match ``power_mw`` (53.012), ``clock_power_mw`` (20.947 with the gates' leakage), ``sequential_power_mw`` (20.707), ``macro_power_mw`` (2.284), ``combinational_power_mw`` (9.074) and the internal, switching and leakage totals. The clock network holds no inverter. A cross-check by name finds the same 5,519 cells (``clkbuf_*``, the per-queue gates, ``axi_clk``'s three delay cells).

The instance table charges a net's switching power to its driver. A clock net's wire and the clock pins of the registers, SRAMs and tree cells it drives are therefore counted in the driving buffer or gate, and the registers' own row holds only their internal power (their clock pins' included) and the switching of their outputs. The port nets of ``clk`` and ``axi_clk`` have no driver in the table, so they are in no figure. At 0.041 and 0.038 pF they would add 7.5 and 3.5 uW (an estimate at 1.2 V).

The clock network by part of the tree, where each cell belongs to the part that everything below it belongs to:

============================  ======  ========  =========  =====  ======  =========
Part                          Cells   Internal  Switching  Total  Sinks   uW a sink
============================  ======  ========  =========  =====  ======  =========
trunk (feeds gates or mixes)  139     1.446     1.396      2.842  8
clock gates                   144     0.294     0.007      0.301
behind the gates              4,156   0.267     0.372      0.640  10,512  0.1
free, logic area              732     3.729     3.879      7.609  3,061   2.5
channels and SRAM pins        327     5.003     4.382      9.386  397     23.6
``axi_clk``                   21      0.103     0.066      0.169  110     1.5
============================  ======  ========  =========  =====  ======  =========

Figures in mW with leakage. The branches to the 363 channel registers and 34 SRAM clock pins draw 44.8% of the clock network's power, nine times a logic-area register's share each. The gated subtrees draw little because the testbench workload keeps most per-queue gates closed. With every gate open, their 155 pF would switch about 29 mW (an estimate at 1.2 V and 128 MHz).

The switching of the clock nets, split by each net's capacitance at typical (an allocation, from this run's extraction): wire 140.5 pF and 6.25 mW (62%), register clock pins 41.9 pF and 1.94 mW (19%), tree cell inputs 29.1 pF and 1.88 mW (19%), SRAM clock pins 0.1 pF and 0.02 mW. By cell, the 461 ``sg13g2_buf_16`` draw 9.63 mW, the 919 ``buf_8`` 5.03 mW, the 1,452 ``buf_4`` 5.02 mW and the 2,540 ``buf_2`` 0.96 mW.

Clock spread by branch
----------------------

Arrivals at slow in ns, without derates, on the layout with sign-off's extraction method:

============================  ======  =====  =====  =====  ======
Branch group                  Sinks   Min    Mean   Max    Spread
============================  ======  =====  =====  =====  ======
``clk`` registers, all        13,944  2.197  2.439  2.576  0.379
behind a gate                 10,512  2.336  2.462  2.576  0.240
free branches                 3,432   2.197  2.368  2.501  0.304
free, logic area              3,064   2.258  2.369  2.501  0.244
channels (all free)           368     2.197  2.357  2.500  0.303
channel 0                     72      2.331  2.367  2.402  0.072
channel 1                     72      2.197  2.328  2.431  0.234
channel 2                     62      2.332  2.368  2.410  0.078
channel 3                     62      2.230  2.342  2.412  0.181
channel 4                     72      2.349  2.398  2.500  0.151
channel 5                     28      2.273  2.306  2.352  0.079
SRAM clock pins               34      2.288  2.333  2.420  0.131
clock gates' clock pins       144     1.272  1.432  1.611  0.340
``axi_clk`` registers         110     2.400  2.402  2.405  0.005
============================  ======  =====  =====  =====  ======

The early end is set by two channel capture registers: ``g_descriptor[0].u_low.b_read_data[0]`` in channel 1 at 2.197 ns and ``g_link[2].u_link.b_read_data[0]`` in channel 3 at 2.230 ns. The next register arrives at 2.258 ns, so these two alone widen the spread by 0.061 ns. The earliest one hangs from a ``buf_16`` leaf at the channel's mouth that drives it alone over 893 um of wire, behind four ``buf_8`` within 20 um of each other that add 0.44 ns of balancing delay. The late end is a broad tail behind the gates. The latest 1% (139 registers) are all gated, behind 15 gates, and taking out the registers of the six gates that hold most of them narrows the spread by only 6 ps. The latest register, ``g_queue[123].g_used.bytes[8]`` at 2.576 ns, sits about 1,000 um west of its gate, and its branch runs back over 1,316 um and 710 um nets through ``buf_16``, ``buf_8`` and two ``buf_2``.

Each of the 144 gates clocks 73 registers, and those registers are spread over most of the die: their bounding box measures 2,065 to 3,108 um in half perimeter (median 2,608 um). A gate therefore drives a subtree of its own, with 19 to 42 buffers (median 28) and 4.1 to 6.9 mm of wire (median 5.5 mm), and its registers arrive 0.84 to 1.20 ns (median 1.02 ns) after the gate's clock pin. These subtrees hold 785 mm of the clock network's 1,035 mm of wire.

Of the channel branches' 266 leaf buffers, 204 drive a single register and 211 are ``buf_16``. They stand in a cluster at the channel's mouth and wire each register up the channel: 320 um of leaf wire a sink against 11 to 14 um in the logic area, and a mean leaf fanout of 1.5 against 3.5 behind the gates and 5.1 on free logic branches (the tree is built with clusters of 8 within 80 um). The leaf wires of channels 0 to 3 are within 2 to 5% of the leaf-to-register distance. Those of channel 4 are 13% longer, because they leave the channel over the neighbouring macros and come back. Along the tree, a channel register lies 4,467 um from the port against 2,588 um direct (1.7 times), and a free logic register 4,620 um against 1,755 um (2.6 times), since the port stands at the south-west corner and the first levels run east to x = 1,722 um and back.

.. image:: r14_clock_branches.png

The picture draws the routed wires of the channel and SRAM branches in red over the die outline, the SRAMs and the channel regions, the cells and nets that feed them in orange, their buffers in black, the channel registers in green, and the rest of the ``clk`` tree faintly. It is drawn with KLayout's Python module from the trace's tables, with each wire as a 3 um line.

Seen to fail
------------

``make power-split`` on a copy of the instance table in which every ``clkbuf_*`` row had its switching power taken out of its total (as if the clock nets were charged to no one) failed, the script with exit status 1 and make with 2:

.. code-block:: text

   sum of the parts         42.9190 power_mw                   53.0118 -19.0389% FAIL
   switching                 8.1877 switching_power_mw         18.2806 -55.2107% FAIL
   clock tree and gates     10.8546 clock_power_mw             20.9474 -48.1818% FAIL
   power split: FAIL, sum of the parts 42.9190 mW against power_mw 53.0118 mW; ...

It also failed on a copy with one unparsed line (``instances.tsv:100: unparsed line``) and, in ``make clock-trace``, on a missing database.

Not measured
------------

Only the testbench workload and the typical corner were split, and only the slow corner's arrivals by branch. The registers' internal power is not split into its clock-pin and data parts, since the table gives one figure for each instance. The split of the clock nets' switching by load is an allocation by capacitance from this run's extraction, not from sign-off's own parasitics. A1 was not analysed, although its tree is A0's (sign-off's frozen check of run r13). SRAM sinks are placed at the macro's centre in the tables, so no detour is given for their leaves. No layout was built with any of the changes below, so every gain is an estimate.

For the next all-layer revision
-------------------------------

- Channel registers on a spine. Lay a trunk up each channel side with leaf buffers beside their registers, so that one leaf serves several capture registers, in place of one ``buf_16`` at the mouth for each. Figures: 9.39 mW (44.8% of the clock network) for 397 sinks, 204 of 266 leaves with one sink, 320 um of leaf wire a sink. Estimated gain: about 7 mW, and up to 0.061 ns of spread at the early end.
- Gates beside their registers. Clone each per-queue gate for the groups of its registers, or place a queue's registers together. Figures: 73 registers over a median 2.6 mm box, 28 buffers and 5.5 mm of wire behind each gate, 785 mm in all, 0.84 to 1.20 ns from gate to registers, gate clock pins spread over 0.340 ns. Estimated gain: about 0.4 mW at the testbench workload, and up to about 19 mW with every gate open (the 102 pF above the gated leaves).
- Gated branches balanced against free ones. Figures: gated mean 2.462 ns against free 2.368 ns, spread 0.240 ns behind the gates and 0.304 ns on free branches. Estimated gain: the spread to 0.304 ns with the means aligned, and to about 0.26 ns together with the channel spine.
- Larger leaf clusters in the logic area. Figures: mean leaf fanout 5.1 on free branches and 3.5 behind the gates against a cluster size of 8, 3,883 leaves, free logic leaves drawing 4.98 mW. Estimated gain: about 0.5 mW with a mean of 7 on free branches.
- Straight channel branches and trunk. Figures: channel 4's leaf wire 13% over its distance, the tree path 1.7 to 2.6 times the direct distance, the trunk drawing 2.84 mW. Estimated gain: under 0.1 mW from channel 4, and the trunk's not estimated.
