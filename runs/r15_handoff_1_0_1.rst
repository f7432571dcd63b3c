r15: hand-off corrections of release 1.0.1
==========================================

Release 1.0.1 changes the hand-off and the testbench, and neither layout. The runs below were made on the working build of the layouts of run r13, with ``build`` a link to a folder outside the checkout. A0's final DEF there has run r13's checksum, and so has A1's.

Layouts
-------

=============================  ====================================================================
File                           SHA-256
=============================  ====================================================================
A0 ``final/final.def``         ``344fd748220642994b1b6f2f3633f6b1f0384de81dd30734090622fc73677c01``
A1 ``final/final.def``         ``479a59c8ee1a3b606a3087515b9b7a2a46ef12cd7867fa89c1a81bf4a2970770``
A0 ``final/final.gds``, undated ``85e989bf3e03a1fdfeedefe66b39c77e76feed36222d6905ecb08adbb8fddd0b``
A1 ``final/final.gds``, undated ``e05cefef88e74350ce9a703e5b79945c039d5e677425119c506a5ab65213e371``
=============================  ====================================================================

The DEF files are byte for byte those of run r13's clean build. A GDS stream carries the time it was written in its library and cell headers, so the whole-file checksums differ between run r13's clean build (A0 ``6f1644aa…``, A1 ``914b0d64…``) and the working build (A0 ``5807e6a7…``, A1 ``a3dfd42c…``). ``scripts/gds_digest.py`` sets those dates to zero before it hashes, and the undated checksums above are equal for both builds, so the streams hold the same layout byte for byte. The working build's GDS files are those that the release runs of release 1.0 signed off (the input checksums in their ``report.json``), and the views copy them unchanged.

The flow's settings changed in this release in a comment only (the routed repair's margins now cite run r10's record), which makes every layout stage run again. ``.ci/run`` on a clean clone of commit a1ec9b6, with an empty home folder, built A0 from synthesis through the final stage and both A1 scripts on it in the check's own folder. Its A0 and A1 final DEF have the checksums above, and its GDS files the undated checksums above, so the rebuilt layouts are run r13's.

Standalone SDC
--------------

``make views`` now writes one SDC of each mode at each corner (``iowa_mqm_func_slow.sdc`` and five more). ``scripts/standalone_sdc.py`` evaluates the project's constraints with every variable, loop and condition resolved, and writes each port delay against the clock pin of the register that the project's constraints pick at that corner (``-reference_pin``). The pick comes from a timing session in OpenROAD with the project's constraints, the final netlist and the corner's SPEF (``scripts/view_timing.tcl``). The registers differ between corners, and between A0 and A1 for ``clk`` (``doc/integration.rst``, Views).

``make check-views`` times each final netlist with its corner's SPEF once with the project's constraints and once with the standalone file, in both modes at slow and fast, and compares the setup and hold slack of all 307 data ports and of the whole design. All are equal to the printed 1 fs on A0 and A1. Whole-design slack in those sessions: setup +0.057 ns (A0) and +0.053 ns (A1) at slow, hold +0.040 ns at fast, as sign-off's run r13 read.

Models against flat timing
--------------------------

Every port arc of the slow and the fast model is compared with flat timing of the final netlist and the corner's SPEF under the models' conditions (``scripts/standalone_sdc.py --measure``: each port delay zero from the clock edge, no driving cell, no uncertainty, the 10 fF loads and 5% derates). Setup is read as the period less the port's setup slack, hold as less its hold slack, and clock to output as the port's arrival. The model's clock-to-output arcs are scaled by 1.05 (late) and 0.95 (early) first, because a timer applies the chip's derates to them. The model's input checks already hold the derates. A positive difference is pessimism in the model.

=======================  =====  ===========  ===========  ===========  ===========
Arc, A0                  Arcs   Slow mean    Slow worst   Fast mean    Fast worst
=======================  =====  ===========  ===========  ===========  ===========
input setup              320    +0.13 ps     +5.03 ps     +0.11 ps     +4.15 ps
input hold               320    +0.00 ps     +0.01 ps     +0.00 ps     +0.01 ps
clock to output, late    278    +1.14 ps     +5.75 ps     +1.02 ps     +1.53 ps
clock to output, early   278    +0.24 ps     +0.74 ps     +0.20 ps     +0.44 ps
=======================  =====  ===========  ===========  ===========  ===========

A1's figures are the same to 0.01 ps. The bound is derived in ``doc/integration.rst`` (Models against flat timing): 0.005 ps of printed digits and 0.02 ps of the timer's single precision on every arc, and on the clock-to-output arcs the interpolation error between the load points 1.3 and 93.6 fF, up to 1.9 ps. The check fails where the model is more optimistic than the bound, or more pessimistic than the bound and 10 ps. The first check run held the arcs to the printed digits alone and failed on both revisions: input checks optimistic by up to 0.01 ps. That is the timer's own rounding, and the bound now states it.

The flat timing of the check runs in the timer that writes the models. The same comparison in OpenROAD's timer, which sign-off uses, reads setup within -1.00 to +4.92 ps and clock to output within -1.32 to +5.82 ps at slow, and hold up to 38.56 ps (slow) and 15.78 ps (fast) pessimistic at a few widely fanned-out inputs (``s_axi_arvalid``, ``enq_valid``), where the router's timer matches the model to 0.01 ps. The two timers differ on those paths, and the models lie on the safe side of both.

Each model's clock pin carries the earliest and latest register arrival as its clock tree paths. At slow, ``clk`` runs from 2.097 to 2.477 ns against a mean register arrival of 2.342 ns (``iowa_mqm_slow.clocks``), so a tree balanced to the maximum path would be 135 ps late for the port budgets. ``axi_clk`` spans 2.291 to 2.296 ns. The check holds the mean between the two at every corner.

A spoiled copy of the A0 views (``enq_valid`` and ``enq_data`` with 3.0 ns of input delay in ``iowa_mqm_func_slow.sdc``, a ``source`` line in ``iowa_mqm_shift_fast.sdc``, and one setup figure of ``enq_valid`` 10 ps low in the slow model) fails the three checks:

.. code-block:: text

   check standalone_sdc_func_slow: FAIL, port slack differs at enq_data[0], enq_data[10], ... and 60 more (up to 0.100001 ns)
   check sdc_text_shift_fast: FAIL, iowa_mqm_shift_fast.sdc names /opt/, source
   check model_arcs_slow: FAIL, setup enq_valid rise_constraint optimistic by 10.00 ps, bound 0.025 ps

DRC with the kit's extra rules
------------------------------

``make drc-full`` runs sign-off's DRC on one revision's final GDS with a generated copy of its configuration that sets ``[decks] extra_rules = true``. Each revision had its own ``--out``.

=========  ===================  ===========  =========  ========  =======
Revision   GDS (whole file)     Rules run    Markers    Time      Threads
=========  ===================  ===========  =========  ========  =======
A0         ``5807e6a7…``        862          0          3,804 s   6
A1         ``a3dfd42c…``        862          0          4,910 s   6
=========  ===================  ===========  =========  ========  =======

Both end in SIGNOFF PARTIAL with the drc check passing: no shape of the database missing from the GDS, no cell differing, and no marker in any of the nine rule sets (front, back, wells and six of the extra rules). Sign-off's DRC with the main rules alone ran 590 rules in 1,802 s on A1 in run r13. The GDS files are those of the views and of the release runs below (sign-off's input checksums). The first A0 run stopped after 2,927 s, when the kernel's out-of-memory killer ended it while both revisions ran side by side beside other work (each run keeps up to six rule sets of about 4 GB in memory). It was run again without the other DRC run. Nothing in the extra rules calls for a fix, so no row was added to ``signoff/pending``.

Flow against sign-off on the final layout
-----------------------------------------

``scripts/correlate_timing.py`` on the flow's final reports and sign-off's timing of run r13's A0 layout, for sign-off's worst 100 endpoints of each kind:

=================  ==============  ===========  ==================  ===============
Comparison         Sign-off worst  Flow worst   Flow less sign-off  Most optimistic
                                                mean
=================  ==============  ===========  ==================  ===============
setup, slow        +0.057 ns       +0.042 ns    -0.003 ns           +0.029 ns
hold, slow         +0.186 ns       +0.199 ns    +0.003 ns           +0.022 ns
hold, fast         +0.040 ns       +0.043 ns    +0.001 ns           +0.009 ns
=================  ==============  ===========  ==================  ===============

The routed repair's margins (0.03 ns setup, 0.02 ns hold) were set from run r10's figures, at most 0.026 ns kinder in setup and 0.010 ns in hold on the layouts of run r08 and commit 48bc046, and ``flow/settings.tcl`` now cites that record. On the final layout the flow is at most 0.029 ns kinder in setup, 1 ps inside its margin, and 0.009 ns in hold at fast. The 0.013 and 0.014 ns that the README gave had no record behind them.

Testbench at the refill stall
-----------------------------

The reference model now holds the one-cycle walk stall of finding R23 in a refill that the depth run declares: a request whose link read meets, in the same bank, the pop for the copy entering AD in the next cycle moves that copy and the walk behind it one cycle later. ``refill_link_read`` takes its request at offset 17, where the walk is held, and after a core reset and a second batch of all 2,048 slots at offset 19, where it must not be. Scratch copies of the RTL without the stall (pops one take earlier) and with a two-cycle stall both fail the depth run (86 and 16 errors), and so does one with bank 3's read compare stuck at 1. The other eleven runs give the same logs as before. With the request moved over offsets 10 to 30, stalls were predicted and met at 13, 17, 21, 25 and 29, the probe's offsets.

``signoff run --only lock,design,bench,mutants,coverage`` with 4 threads ended in SIGNOFF PARTIAL with no failed check on A0 (working tree of commit 0536bd1 with the new testbench) and on A1 (commit 4bcbcfa, after ``make a1-rtl``): bench 16 of 16, mutants 29 of 30 and 20 of 20 on both, coverage 98.857% lines and 98.228% branches on A0 and 98.873% and 98.254% on A1, about 5 minutes each.

The model takes the refill's slot order from the test (three slots left in the recycle FIFO at rest, then slot 2,047 downwards), which the present RTL gives but the specification does not fix, and it takes every copy of the refill as admitted. The plan lets a push use port B while the EW write holds port A, and the RTL pushes on port A only, so the model leaves pushes out.

Pictures
--------

``make pictures`` draws A0's floorplan and its routing from the final DEF with KLayout (``runs/a0_floorplan.png``, ``runs/a0_routing.png``, about 18 s). Registers and macros keep their RTL path in the netlist, and about 85% of the cells do not, so each of those takes the unit of most of its nearest named neighbours. The script failed, as it should, on a renamed pin, renamed spares, a unit without named cells, deleted macros, an unplaced component and a missing DEF.

Release runs
------------

``make release THREADS=8`` ran sign-off's release bars on the working build, A0 on the tree of commit 095d693 (started on commit 47a4a4b with the flow settings' comment that 095d693 committed) and A1 on the tree of commit f09710b. The later commits change only documents and records.

=========  ===============  ======  ===========  ==========  ============  ============  ========
Level      Verdict          Checks  Setup, slow  Hold, fast  Coverage      Mutants       Record
=========  ===============  ======  ===========  ==========  ============  ============  ========
A0         SIGNOFF PASS     30      +0.057 ns    +0.040 ns   98.86/98.23%  29/30, 20/20  22 of 22
A1         SIGNOFF PASS     31      +0.053 ns    +0.040 ns   98.87/98.25%  29/30, 20/20  22 of 22
=========  ===============  ======  ===========  ==========  ============  ============  ========

Nothing is open, and the lock and record checks pass on both: the figures equal those that run r13 recorded in ``runs/signoff.csv``. The first A1 release run was ended by the out-of-memory killer in its gate-level simulation, while A0's extra DRC rules ran beside it, and was run again without the DRC beside it. The second took 47 minutes beside the CI run below, A0's 25.

``.ci/run`` on a clean clone of commit a1ec9b6 with an empty home folder passed: ``make check passed in 1809 s``, 30 minutes in all, beside the second A1 release run.

Not run
-------

Density was not checked in the DRC runs. LVS and the other sign-off checks were not rerun outside the release runs. The views' SPEF were not compared with sign-off's own again. No chip has timed the block from the views across a hierarchy.
