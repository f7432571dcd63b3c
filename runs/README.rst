Runs
====

``runs.csv`` holds one row for each run that decided something. Setup figures are the slow corner (1.08 V, 125 C) in functional mode with 5% derates, hold the worse of slow and fast. Runs r01 to r05 give the flow's own timing; r06 to r08 give sign-off's, on its own extraction. Overflow is the global router's total overflow in tracks. Cell area counts standard cells without macros and without spares.

Each record below gives the cause, the fix and the figures before and after.

- ``r01_first_synthesis.rst``: the first synthesis of the whole RTL, which set NUM_QUEUES.
- ``r02_trial_placement_256.rst``: the trial placement at 256 queues.
- ``r03_route_congestion_160.rst``: the first attempt to route, which stopped on congestion.
- ``r04_ci_flow_160.rst``: the flow as CI runs it, through the clock tree.
- ``r05_route_144.rst``: the first routed layout, at 144 queues, and the routed repair stage.
- ``r06_signoff_first.rst``: the first whole sign-off run, and the fixes it called for.
- ``r07_signoff_frozen.rst``: sign-off on the frozen outline.
- ``r08_signoff_eco.rst``: sign-off with the routed repair's margins; the figures of the README.

``signoff.csv`` is written by ``signoff run --record`` (run r08) and is committed as that command wrote it. ``r08_final.png`` is the routed layout of run r08, drawn by ``flow/picture.tcl``.

Failing runs of the project's own layout checks
-----------------------------------------------

Each check was run on copies of the clock-tree database of the 144-queue build, spoiled by a scratch script outside the repository:

=====================================================  ==============================================================================
Bad input                                              Line printed
=====================================================  ==============================================================================
a descriptor macro's B_CLK moved to a far leaf net     ``check macro_descriptor_high_0: FAIL, B_CLK 1.201 ns after its capture registers' mean at slow``
a group-table A_CLK moved onto the clk port net        ``check macro_group_table_0: FAIL, A_CLK is fed from the port net clk, off the tree``
one link macro deleted                                 ``check macro_count: FAIL, 17 macros, the floorplan has 18``
the typical SRAM views hidden                          ``check corners: FAIL, timed at slow, fast ..., typical views missing``
one spare cluster removed                              ``check spare_reach: FAIL, 89 cells beyond reach``
a spare input moved off its tie                        ``check spare_inputs_tied: FAIL, 1 inputs untied``
a spare flop's clock moved to the port net             ``check spare_flop_clock: FAIL, 1 of 272``
a spare flop's scan enable left open                   ``check spare_flop_chain: FAIL, 1 problems``
=====================================================  ==============================================================================

The spare check also failed on real layouts: in run r05's build (24 cells of the east channel up to 258.6 um from a spare, and a spare flop resized by repair) and in run r07 (three clock leaf buffers east of the copy-count columns, 237.9 um away). The flow then changed, and run r08 passes.

The floorplan check failed on a copy of run r08's final DEF in which one descriptor macro was turned from R90 to R0 (``check macro_orientation: FAIL``, with the overlaps and halo cells that follow). The four-state check failed on a copy of the RTL in which ``enq_ready`` had no reset and held its own value (``XCHECK ERROR cycle 24: core control output unknown: enq_ready x``). An earlier spoiled copy, in which the register loaded its own value ANDed with an enable that is low after reset, passed, since the output is then known to be 0.

The GDS XOR of revision A1 (``scripts/xor_gds.py``) passed on the routed A0 GDS against itself and failed on a copy of it in which one GatPoly polygon of one ``sg13g2_inv_1`` was moved up by 0.1 um (that instance was pointed at a copy of its cell, so every other inverter stayed as it was). Both inputs hold the same number of GatPoly polygons, and the XOR finds the change:

.. code-block:: text

   GatPoly            5/0           5260876      5260876          4  must match
   xor: FAIL, 1 layers outside Metal1 to TopMetal2 differ: GatPoly 5/0

The run exited with 1, as it did on a missing GDS. Every other layer read 0 in that run, and a run on the whole die takes about 3.5 minutes with 4 threads.
