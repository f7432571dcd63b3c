Runs
====

``runs.csv`` holds one row for each run that decided something. Setup figures are the slow corner (1.08 V, 125 C) in functional mode with 5% derates, hold the worse of slow and fast. Runs r01 to r05 and r09 give the flow's own timing; r06 to r08 and r11 give sign-off's, on its own extraction. Overflow is the global router's total overflow in tracks. Cell area counts standard cells without macros and without spares.

Each record below gives the cause, the fix and the figures before and after.

- ``r01_first_synthesis.rst``: the first synthesis of the whole RTL, which set NUM_QUEUES.
- ``r02_trial_placement_256.rst``: the trial placement at 256 queues.
- ``r03_route_congestion_160.rst``: the first attempt to route, which stopped on congestion.
- ``r04_ci_flow_160.rst``: the flow as CI runs it, through the clock tree.
- ``r05_route_144.rst``: the first routed layout, at 144 queues, and the routed repair stage.
- ``r06_signoff_first.rst``: the first whole sign-off run, and the fixes it called for.
- ``r07_signoff_frozen.rst``: sign-off on the frozen outline.
- ``r08_signoff_eco.rst``: sign-off with the routed repair's margins; the figures of the README.
- ``r09_spares.rst``: the spare clusters laid out from the reach, against the square grid.
- ``r10_flow_correlation.rst``: the flow timed at sign-off's extraction, its correlation with sign-off, and the clock-gate enables.
- ``r11_signoff_pass.rst``: the first sign-off that passes, on the layout of commit 4f06c96; the figures of the README.
- ``r12_a1_signoff.rst``: the sign-off of A1 built on the layout of run r11.
- ``a1_eco_first.rst``: revision A1 built by its two scripts from the routed A0 layout, with its timing fixes.
- ``r13_make_signoff.rst``: ``make signoff`` from a clean checkout of commit 4234422, A0 and A1 with the project's own checks, and the release runs that followed; the figures of the README.
- ``r14_power_clock.rst``: the power of A0 split by part of the clock network, and its clock spread by branch, as figures for the next all-layer revision.
- ``r16_b0_baseline.rst``: revision B0's baseline, A1's sources with A0's flow: power, power split, clock branches and the worst paths with their skew, on A0 and on the baseline.
- ``r18_b0.rst``: revision B0 with the channel spines (and run r17, the spines alone) and the register gating, its sign-off, own checks, power split and clock branches.
- ``r19_b0.rst``: B0 rebuilt with the gates' reset term from the synchronizers (commit 8c45318), its sign-off in groups, own checks, views, power split and clock branches, and an interrupted ``make signoff`` of the same commit; the B0 figures of the README.
- ``r20_make_signoff.rst``: ``make signoff`` from a clean checkout of commit 47b00ef, A0, A1 and B0 in one command with the project's own checks; the sign-off figures of the README.
- ``r21_release.rst``: the release bars on A0, A1 and B0 on the build of run r20, B0's DRC with the kit's extra rules, the RTL from random start values, and B0's mutant survivors.
- ``r22_release_1_1.rst``: release 1.1: B0's power, IR drop and goals under its locked limits, ``make signoff`` from a clean checkout of commit 300f715 with A0, A1 and B0 and their DEF checksums, the baseline under B0's main configuration, and the release bars.
- ``r23_b0_reset.rst``: B0's core reset delayed behind its synchronizer so that the register port takes no transfer while the core is in reset, the ``reset_port`` run, B0 laid out again, and ``make signoff`` from a clean checkout of commit e348da9; the figures of the README.
- ``r15_handoff_1_0_1.rst``: release 1.0.1 on the layouts of run r13: checksums and a clean rebuild, the standalone SDC files, the models against flat timing, DRC with the kit's extra rules, the flow's correlation on the final layout, the testbench at the refill stall, and the release runs.

Runs r16 to r21 measure B0's power and IR drop with ``signoff/iowa_mqm_b0_power.toml``, a configuration that ran those two checks with the workload run's plusargs while the locked B0 limits named the run ``test=workload``, which is not a run of B0's bench. The limits name the run by its plusargs since release 1.1, so B0's main configuration gives those figures itself and the power configuration was removed.

``signoff.csv`` is written by ``signoff run --record`` (run r23 for A0, A1 and B0) and is committed as that command wrote it. ``r11_final.png`` is the routed layout of run r11 and ``r08_final.png`` that of run r08, both drawn by ``flow/picture.tcl``. ``r14_clock_branches.png`` shows A0's clock branches through the channels, drawn by ``scripts/clock_branches.py``. ``a0_floorplan.png`` (outline, macros by name, channels, cells by RTL unit, spare clusters and pin groups, without routing) and ``a0_routing.png`` (the signal routing on the same canvas) are drawn by ``make pictures`` from A0's final DEF of commit 24dcc21's working build, whose checksum is run r13's. ``b0_floorplan.png`` and ``b0_routing.png`` are the same pictures of B0's final DEF of run r23 (drawn from a working build whose final DEF has r23's checksum), ``r18_clock_branches.png`` the clock branches of run r18 and ``r19_clock_branches.png`` those of run r19.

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

Hand-off views
--------------

``make views`` was run on two A0 builds, with 4 threads. The first (the r08 views) is run r08's layout, rebuilt from commit 11706bd, whose flow, RTL and constraints are those of commit ea09569. A sign-off run of slack, electrical and clocks alone on its DEF read r08's figures again. The second is the build of commit 48bc046, which keeps a buffer at every port and decodes the queue numbers ahead of the clock gates. ``doc/integration.rst`` takes its figures from the r08 views.

The first version of the views took its parasitics from the layout tool's own extraction. Against the parasitics that sign-off extracted from the same DEF it read 1.8% more capacitance in all, 4.3% more on the median net, and its model sessions disagreed with sign-off. The views now extract in OpenROAD from the DEF, as sign-off does, and each corner's SPEF then equals sign-off's except for its date line (``cmp`` with the date lines left out).

=========================================  ===============  ===============  ===============
r08 layout                                  Slow setup       Fast hold        Time of views
=========================================  ===============  ===============  ===============
views, layout tool's extraction             -0.308 ns        +0.043 ns        32 s
views, extraction as sign-off's             -0.267 ns        +0.038 ns        95 s
sign-off, run r08                           -0.267 ns        +0.038 ns
=========================================  ===============  ===============  ===============

``make check-views`` passed on both builds in 23 to 24 s, and ``make scan`` on each views netlist passed in 6 s:

.. code-block:: text

   r08 views:
   check port_timing: pass, slow model from the mean register clock (axi_clk 2.211 ns, clk 2.223 ns): least input margin 1.261 ns at deq_req_valid (2.821 of 4.082 ns); least output margin 1.794 ns at deq_rsp_data[16] (1.889 of 3.683 ns); 4 inputs reach nothing (s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1])
   check spef_slow: pass, 110921 nets, every one of the netlist's 107517 connected nets, C_UNIT 1.12 PF
   SCAN PASS: 16 chains, 13977 scan flops, 999 shifts

   views of commit 48bc046 (94 s):
   views: slow setup 0.042 ns, hold 0.248 ns
   views: fast setup 2.688 ns, hold 0.053 ns
   check port_timing: pass, slow model from the mean register clock (axi_clk 2.786 ns, clk 2.368 ns): least input margin 0.820 ns at deq_req_valid (3.263 of 4.082 ns); least output margin 1.180 ns at deq_rsp_data[43] (2.502 of 3.683 ns); 4 inputs reach nothing (s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1])
   SCAN PASS: 16 chains, 14142 scan flops, 1010 shifts

In the build of commit 48bc046 the mean register arrival of ``axi_clk`` is 0.42 ns later than that of ``clk`` at the slow corner, where the r08 layout had them 12 ps apart. Its port buffers bring the largest data input to 0.018 pF in the slow model, from 0.195 pF in the r08 views. Sign-off has not read that build. DRC and LVS were not run on the views' GDS, and no chip has timed the block from the models.

The first A1 build, made from the build of commit 48bc046, gave views with ``make views REVISION_DIR=build/iowa_mqm_a1`` in 96 s, and ``make check-views`` passed on them in 21 s with the same pins, ports and budgets as A0. Its slow session read -1.549 ns of setup and its fast one +0.056 ns of hold, where the flow's own final report of that build reads -1.624 ns and +0.056 ns.

The view check failed, as it should, on spoiled copies made by hand outside the repository and not kept, each run alone. The LEF, SPEF, model and missing-file runs read copies of the r08 views, and the plan and SDC runs read the views of commit 48bc046 with a spoiled copy of ``doc/plan.rst`` or ``constraints/func.sdc``:

=====================================================  ==============================================================================
Bad input                                              Line printed
=====================================================  ==============================================================================
``enq_valid`` moved 0.48 um east in the LEF            ``check lef_pins: FAIL, enq_valid at Metal2 (215.420, 0.000), the DEF has Metal2 (214.940, 0.000)``
the slow SPEF replaced by the nominal one              ``check spef_slow: FAIL, C_UNIT (1.0, 'PF') where sign-off's slow corner takes 1.12 PF``
the fast model cut off after 500 kB                    ``check liberty_ports: FAIL, .../iowa_mqm_fast.lib ends inside a group``
the plan's ``enq_`` input budget set to 4.58 ns        ``check budgets: FAIL, enq_valid input: 4.482 ns in the constraints, 4.58 ns in the plan``
a line the check does not read added to the SDC        ``check port_timing: FAIL, .../func.sdc: command not read: set_input_transition``
the LEF missing                                        ``check files: FAIL, missing or empty: iowa_mqm.lef``
=====================================================  ==============================================================================

Each of those runs exited with 1, and ``check views: FAIL`` closed it.

The A1 scripts' own checks failed as they should on spoiled runs made by scratch copies outside the repository. A copy of the event and bypass script that moved one filler cell by one site before routing stopped with ``eco: a1_event_bypass changed the placement: FILLER_0_0 moved or changed`` and wrote no database. A copy of the underflow script given a limit of 20 gates stopped with ``eco: a1_underflow needs 22 gates, over its limit of 20``. The equivalence check of ``make a1-equiv``, given the routed A1 netlist and the unpatched A0 RTL, found them not equivalent (exit 1, and ``equivalence: exit 1, not proved`` from the make rule), where the patched RTL is proved equal. The whole-design slack check at the end of each script failed on a scratch copy of the event bypass script that took admit's earliest inverted copy, the AD decision's nand2, as the source of its local inverters: ``eco: a1_event_bypass leaves worst slack -0.576 ns setup and 0.044 ns hold over the whole design`` and ``eco: a1_event_bypass misses timing, -0.576 ns setup and 0.044 ns hold`` (exit 1), where the committed script leaves +0.042 ns.

Failing runs of the timing comparison and the A1 reserve report
----------------------------------------------------------------

``scripts/correlate_timing.py`` was given a sign-off folder that does not exist, and stopped with exit 1 on the missing ``sta.tsv``. ``make a1-reserve`` was run on the layout of commit 48bc046: its first version stopped with ``a1 reserve: no path found through u_queue_manager.u_admission.ad_was_empty`` because it read the timing report's text from a command that prints it, and a later version stopped on ``count_read_zero``, which A0 does not read, until the report took such a net's arrival against the required time of the registers that A1 connects it to. With the DQ head group measured through ``handoff_match`` to any endpoint it printed ``DQ head select worst 0.481 ns at slow, SHORT of the 0.5 ns reserve`` and exited 1.

