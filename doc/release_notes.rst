Release notes
=============

Each release names its commit, the runs that signed it off and its tag in the project's repository. The run records are in ``runs/`` (``runs/README.rst`` lists them), and every figure below names its run. Setup is read at the slow corner (1.08 V, 125 C) in functional mode with 5% derates, hold at the worse of slow and fast, power at the typical corner on the bench's workload run.

.. contents::
   :local:

Since release 1.1: B0's register port in reset
----------------------------------------------

B0's register port could take a transfer one or two ``clk`` cycles after the core had entered reset and answer it with SLVERR (finding B5). Its readies are loaded at ``axi_clk`` edges from the core's running flag, which falls only with the core reset. Since commit 412f9cc (``b0/b0_core_reset_delay.patch``) the core reset follows its synchronizer through two more ``clk`` registers and acts four edges after ``rst_n`` falls, and the readies take the synchronizer's output, two edges ahead of the core. The minimum reset lengths are unchanged. A0 and A1 keep the fault, since their layouts are frozen, and the integration notes say so.

The testbench takes the core reset's edge count from ``IOWA_CORE_RESET_EDGES``, which B0's design description sets to 4. Its new run ``reset_port`` fails on A0's and A1's RTL and on B0's earlier RTL and synthesis, each with two handshakes taken while the core is in reset, and passes on B0's RTL and on B0's synthesis and final netlist. B0's synthesis is proved equal to A1's RTL with the reset patch. Against A1's RTL without it the proof ends NOT-EQUIVALENT.

B0 was laid out again. Run r23 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of commit e348da9 in 8,880 s. It ended in SIGNOFF PASS for A0 (28 checks), A1 (29) and B0 (29), with every own check passing. A0's and A1's final DEF keep run r13's checksums.

.. list-table::
   :header-rows: 1

   * - B0
     - Release 1.1 (r22)
     - Run r23
   * - setup, slow
     - +0.010 ns
     - +0.058 ns
   * - hold
     - +0.089 ns
     - +0.086 ns
   * - power, typical, workload run (at most 45.0 mW)
     - 34.867 mW
     - 35.815 mW
   * - clock network power
     - 10.19 mW
     - 10.78 mW
   * - spread of ``clk``'s registers at slow
     - 0.501 ns
     - 0.388 ns
   * - coverage, lines and branches
     - 98.9%, 98.2%
     - 98.2%, 97.6%
   * - mutants, all and control
     - 27 of 30, 20 of 20
     - 28 of 30, 20 of 20
   * - placed cells
     - 111,867
     - 111,629

Sign-off's DRC with the kit's extra rules finds no marker among 862 rules on this layout's GDS (``make b0-drc-full``, 4,846 s). No release has been made of this layout, and the release bars have not been run on it. ``runs/r23_b0_reset.rst`` gives the run, and the README lists what stays open.

Release 1.1: revision B0
------------------------

Release 1.1 (tag v1.1, signed off by run r22 on commit 300f715) adds revision B0 beside A0 and A1 and changes neither of their layouts.

What B0 is
~~~~~~~~~~

B0 is A1's function (A0's RTL with both A1 patches) laid out afresh, all layers, in A0's outline, pin shapes and pin order. Sign-off's frozen check passes against A0's final DEF. Its sources are A1's patched sources with B0's own patches from ``b0/`` on top, and its layout settings are in ``flow/b0/``. B0 is built from commit 8c45318 (run r19). Later commits change no source or setting of any level.

It adds two changes. Each was measured against a baseline of A1's sources laid out with A0's flow and settings (run r16, 53.69 mW):

- A clock spine runs up each macro channel in place of the tree builder's single-register leaves. The spines alone gave 45.11 mW (run r17).
- 62 clock gates sit over the free-running registers that have a load enable in A1's RTL. The SRAM capture registers stay free. The gates that open in reset take each reset synchronizer's last stage (``b0/b0_reset_sync_gates.patch``, commit 8c45318), so that no path runs from a reset pin into an enable. In run r18 the gates took the core reset after the test-mode mux. Synthesis folded the raw ``rst_n`` into that net, and sign-off's crossings check found the pin at 6,787 gate and register pins. The check passes since run r19.

From the baseline to B0 the clock tree's share falls from 21.0 to 9.7 mW and the registers' from 20.8 to 13.5 mW (runs r16 and r19, ``make power-split``). The specification's section "Revision B0" gives the plan with each change's estimate and its measured gain. ``runs/r16_b0_baseline.rst``, ``runs/r18_b0.rst`` and ``runs/r19_b0.rst`` give the runs.

The locked workload run
~~~~~~~~~~~~~~~~~~~~~~~

Until this release the locked B0 limits named the workload run ``test=workload``. B0's bench repeats A1's runs with ``+a1``, which the locked testbench needs for A1's function, so that run is named ``test=workload,a1``. Sign-off's power and IR-drop checks stopped on the name, and the power goal had no figure. In runs r16 to r21 a separate configuration, ``signoff/iowa_mqm_b0_power.toml``, ran those checks with the run's plusargs. The three items stood in ``signoff/pending``. The release bars of run r21 failed B0 on exactly those three items (A0 SIGNOFF PASS with 29 checks, A1 with 30, B0 SIGNOFF FAIL with 27 passed), and release 1.1 was not made then.

The locked limits now name the run by its plusargs, ``workload = "+test=workload +a1"``. No other limit changed. The project's copy equals the lock (commit 53bdd1b), and the power configuration with its make step and its three pending rows was removed (commit 300f715). Run r22 took B0's power, IR drop and power goal from ``signoff/iowa_mqm_b0.toml`` itself, first on run r20's build with ``--only power,ir,goals``: 34.867 mW against 45.0 mW, IR drop 0.092% on VDD and 0.091% on VSS against 3%, and the power goal passed.

Sign-off of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~

Run r22 ran ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of commit 300f715. It built A0, A1 and B0 from an empty build folder, ran every own check on them and one whole sign-off of each. It took 8,476 s (2 h 21 min) and ended in SIGNOFF PASS for all three: A0 with 28 checks, A1 with 29 and B0 with 29. The final DEF checksums are run r13's for A0 (``344fd748…``) and A1 (``479a59c8…``), and run r19's for B0 (``b89a4bef…``). B0's main configuration gives its power (34.867 mW against 45.0 mW), IR drop (0.092% on VDD, 0.091% on VSS) and all four goals.

Every own check passed in the same command: the bench on A0 and A1, the four-state check on A0 and B0, scan on all three, clock-tree and spare checks on A0 and B0, the A1 reserve, the A1 GDS XOR, ``make check-views`` on all three, the floorplan check on A0 and B0, and the four equivalence proofs (A0 and A1 routed netlists with their RTL, B0's routed netlist with a synthesis of its sources, B0's synthesis with A1's patched RTL).

``make release THREADS=8`` then ran the release bars on that build in 6,182 s (run r22) and ended in SIGNOFF PASS with nothing open for all three: A0 with 29 checks, A1 with 30 and B0 with 30. ``signoff lock`` in the project's checkout gives LOCK PASS. Release 1.1 is the commit that brings these results to the README and these notes, tagged v1.1.

The baseline layout, laid out again and measured with B0's main configuration, draws 53.694 mW, as in run r16, and passes its frozen check (run r22). B0 is 18.8 mW (35%) below it.

B0 beside A0
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
   * - Power, typical, workload run (target for B0: at most 45.0 mW)
     - 53.012 mW (r22)
     - 34.867 mW (r22)
   * - Clock network power (own aim 14 mW)
     - 20.9 mW (r14, r22)
     - 10.19 mW (r22)
   * - Spread of ``clk``'s registers at slow (own aim 0.25 ns)
     - 0.379 ns (r22)
     - 0.501 ns (r22), aim missed
   * - Setup, slow
     - +0.057 ns (r22)
     - +0.010 ns (r22)
   * - Hold, worse of slow and fast
     - +0.040 ns (r22)
     - +0.089 ns (r22)
   * - Static IR drop, worse rail (limit 3%)
     - 0.258% (r22)
     - 0.092% (r22)
   * - Clock slew (limit 150 ps)
     - 94.6 ps (r22)
     - 90.9 ps (r22)
   * - Mean ``clk`` register arrival, slow, typical and fast (views)
     - 2.342, 1.499 and 1.015 ns (r13, r22)
     - 2.285, 1.486 and 1.018 ns (r19); 2.285 ns at slow (r22)
   * - Instances placed
     - 113,051 (r13)
     - 111,867 (r19)
   * - Spares, share and farthest cell
     - 2.06%, 134.8 um (r13)
     - 2.08%, 134.5 um (r19)

By the views, B0 clocks its ``clk`` registers 0.057 ns earlier than A0 at slow. A chip that keeps A0's balance point gives B0's inputs that much less setup time and its outputs that much more. At fast, where hold is judged, the difference is 0.003 ns the other way. ``axi_clk``'s registers arrive 0.009 to 0.014 ns earlier. The integration notes (Revision B0) give the table by corner.

B0's views pass ``make check-views`` (runs r19, r20 and r22). B0's synthesis is proved equal to A1's patched RTL (``make b0-equiv-a1``), and its routed netlist equal to a synthesis of its own sources, with the registers free. Sign-off's DRC with the kit's extra rules passes on B0's GDS, with no marker among 862 rules (``make b0-drc-full``, run r21, 4,036 s with 8 threads). Density was not checked.

What B0 leaves open
~~~~~~~~~~~~~~~~~~~

The testbench and both A1 patches are locked for this release, so these stay listed and no test was added:

- Sign-off's mutants leave three survivors in B0's draw (27 of 30 against the bar of 26, runs r20 and r21). None of the reasons below was checked by a proof.

  - The allocator's ``list_busy`` without its reset, as on A0. The bench's comment gives the reason: the register loads ``popped_here`` at every edge, and the clock runs through any legal reset.
  - ``test_mode`` inverted in the reset synchronizer's ``sync_reset_n``. In functional operation this keeps B0's new gates closed in reset. From the RTL, a gated register is still cleared whenever the synchronized reset falls as an event. Sign-off's mutant runs start from all ones, so the synchronizer starts high and falls in every run.
  - ``ar_move`` stuck at 1 as the load condition of ``ad_bytes_base``. By a reading of the RTL this is a real difference. It shows only while a copy is held in AD and AR holds a copy of another queue whose stored byte count differs. The mutant survives every run of the bench, so no run reaches that case with an effect at an output.

- From random start values the RTL of A1 and B0 fails where the synchronized core reset starts low. In the simulator's two-state trial the depth run failed from seeds 4 and 9 of 1 to 9 on both (106,142 and 58,151 errors, run r21). An event-driven simulator never clears the per-queue registers behind their closed gates, although a clear in silicon acts on its level. The run passed from both seeds once ``rst_n`` was high for the first three edges. The integration notes (Resets) give the rule for a chip's simulation. A0 has the same gates.
- Finding B4's register-by-register proof is open. The design-level proof covers every output and macro pin. Register by register the checker gives no answer, because a gate that opens in reset changes a register's data pin while the clear holds it.
- B0's worst setup path is +0.010 ns at sign-off, on an enable of a per-queue gate, which the flow read 0.023 ns kinder (run r19), inside the routed repair's 0.03 ns margin.
- The spread of ``clk``'s registers is 0.501 ns at slow against the own aim of 0.25 ns (runs r19 and r22). The gated registers' late end and early free logic registers form its ends.

Release 1.0.1
-------------

Release 1.0.1 (commit cb89a6c, tag v1.0.1) corrects the hand-off of release 1.0 and changes neither layout. A0's and A1's final DEF keep run r13's checksums, and their GDS files equal r13's apart from the stream dates (run r15). It brings:

- standalone SDC files for each mode and corner, and a check of the timing models against flat timing;
- sign-off's DRC with the kit's extra rules on both GDS files, with no marker among 862 rules (``make drc-full``, 1 h 3 min for A0 and 1 h 22 min for A1 with 6 threads);
- the reference model at the refill stall of finding R23;
- the floorplan picture;
- the power and clock-tree figures for the next all-layer revision (run r14, and the specification's known limits).

``make release`` (sign-off's release bars, nothing open) ended in SIGNOFF PASS for A0 (30 checks) and A1 (31 checks) with the new testbench, on the trees of commits 095d693 and f09710b. ``.ci/run`` passed on a clean clone of commit a1ec9b6 and rebuilt both layouts with run r13's checksums (run r15). ``make signoff`` was not run again as one command for this release. Its new steps (views, their check, the release bars) ran one by one on the build of run r13's layouts.

Release 1.0
-----------

Release 1.0 (commit f488f14, tag v1.0) was signed off by run r13. ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean checkout of commit 4234422 ended in SIGNOFF PASS for A0 and A1 with every own check passing, and ``make release`` then ended in SIGNOFF PASS for both. A0's layout in r13 is bit for bit that of run r11 (commit 4f06c96). The outline is frozen at a core of 3,419.04 x 1,708.56 um and a die of 3,439.20 x 1,731.24 um.

.. list-table:: A0 and A1, run r13 unless another run is named
   :header-rows: 1

   * - Target
     - Specification
     - A0
     - A1
   * - Sign-off verdict
     - SIGNOFF PASS
     - PASS, 28 checks
     - PASS, 29 checks (frozen among them)
   * - Core clock, slow corner, setup uncertainty 0.23 ns
     - 7.8125 ns
     - +0.057 ns setup
     - +0.053 ns setup
   * - Hold, uncertainty 50 ps
     - met at every corner
     - +0.040 ns
     - +0.040 ns
   * - Throughput
     - 1 copy enqueued and 1 descriptor dequeued a cycle
     - 1.0 and 1.0
     - 1.0 and 1.0 under the A1 rules
   * - Instances
     - about 105,000
     - 113,051 routed without fillers, 87,424 synthesized
     - the same; no instance added, removed, resized or moved
   * - SRAMs
     - 18
     - 18
     - 18
   * - Outline
     - 2:1 rectangle, frozen
     - die 5,954,081 um2 (the locked goal)
     - A0's, kept by the frozen check
   * - Spare cells
     - about 2% of cell area, 200 um reach
     - 2.06% in 113 clusters, farthest cell 134.8 um
     - 25 gates for the event and head bypass, 29 for the underflow flag (limit 30 each)
   * - Static IR drop
     - 3% per rail
     - 0.26% VDD (3.09 mV)
     - 0.26% VDD (3.09 mV)
   * - Clock slew
     - 150 ps
     - 94.6 ps
     - 94.6 ps
   * - Electrical (slew, load, fanout)
     - the kit's limits
     - pass
     - pass
   * - DRC, LVS, antenna
     - clean
     - pass; the kit's extra DRC rules too (``make drc-full``, r15)
     - pass, extra rules too (r15); GDS XOR: no change outside Metal1 to TopMetal2
   * - Port budgets, AXI4-Lite, scan shift
     - as locked
     - sdc, constrained, exceptions and electrical pass, a buffer at every port
     - the same checks pass; A0's pins and budgets (view check)
   * - Coverage
     - 90% lines and branches
     - 98.9% and 98.2% (release 1.0.1 run too)
     - 98.9% and 98.3% (release 1.0.1 run too)
   * - Mutants
     - the locked bars
     - 29 of 30 and 20 of 20 (release 1.0.1 run)
     - 29 of 30 and 20 of 20 (release 1.0.1 run)
   * - Power, typical, bench workload
     - reported
     - 53.0 mW
     - 53.0 mW
   * - A1 reserve on the AD decision and DQ head paths
     - 0.5 ns
     - 0.928 and 0.974 ns (``make a1-reserve``)
     - used by A1's gates; A1's own paths meet with 0.283 ns or more in the flow

Closed in release 1.0 and 1.0.1: the specification and models, the RTL and testbench, synthesis, floorplan, grid, scan, spares, placement, clock trees, routing, the routed repair and GDS; A0's sign-off (runs r11 and r13); the flow's correlation with sign-off; the A1 patches with their bench runs; the two A1 scripts (no cell moved or added, GDS XOR clean, the routed A1 netlist proved equal to the patched RTL); A1's sign-off (run r13); the hand-off views of A0 and A1 with their check, standalone SDC and model comparison (run r15); DRC with the kit's extra rules on both GDS files (run r15); ``make signoff`` as one command from a clean checkout; CI, which also applies both A1 scripts to its own routed layout.

The flow's correlation with sign-off: the routed repair's margins of 0.03 and 0.02 ns come from run r10, where the flow read sign-off's worst 100 endpoints at most 0.026 ns kinder in setup and 0.010 ns in hold on the layouts of run r08 and commit 48bc046. On A0's final layout it reads at most 0.029 ns kinder in setup at slow and 0.009 ns in hold at fast (run r15).

Known weaknesses of A0 and A1, as listed at release 1.0.1 and still standing:

- Placement alone reads -0.048 ns at the slow corner before the clock-tree stage's repair (a stage gate of the flow, listed in ``signoff/pending``). The routed layout meets timing.
- The spread of ``clk``'s registers is 0.379 ns at slow (r13, ``make clock-tree``), against the tree's own 0.15 ns aim. Its late end is the registers behind the per-queue clock gates (0.240 ns among themselves, about 1.0 ns after their gate) and its early end two channel registers, whose branches leave the clock pin eastwards and come back (1.7 times the direct distance). The specification sets no limit, and sign-off's clock check passes. The clock network draws 20.9 of the 53.0 mW. Run r14 splits both, and the specification's known limits list what the next all-layer revision would change.
- The reference model holds the refill stall of finding R23 with the slot order that the depth run declares (as the RTL gives it, which the specification does not fix), and takes every copy of the refill as admitted.
- On the final layout the flow reads setup at most 0.029 ns kinder than sign-off, 1 ps inside the routed repair's 0.03 ns margin (run r15).
- The views' models are held to flat timing in the timer that writes them. Sign-off's timer reads the hold of a few widely fanned-out inputs up to 38.6 ps less than the models at slow, so there the models are that much pessimistic (run r15).
- Mutant survivors that change no output keep their reasons in ``tb/iowa_mqm_tests.svh``: the allocator's ``list_busy`` without its reset (default draw), and with ``--seed 2`` bank 0's ``pop_here`` reading for other banks and ``input_data`` loaded while idle.
- Not run: DRC's density rules, timing across a hierarchy with the views (no chip has timed the block yet), and a comparison of the views' SPEF with sign-off's since the r08 views.

The project's own checks
------------------------

Each was seen to fail on a bad input (``tools/README.rst`` and ``runs/README.rst`` give those runs, and ``eco/README.rst`` the A1 faults). The design is one flat level, so flat timing across a hierarchy does not apply inside it.

.. list-table::
   :header-rows: 1

   * - Check
     - Command
     - Result
   * - scan shift through every chain, in the simulator
     - ``make scan``
     - A0 and A1: 16 chains, 14,054 scan flops; B0: 14,057 (r22)
   * - no control output unknown after reset, four-state
     - ``make xcheck``
     - A0 and B0 pass (r22)
   * - clock skew and insertion delay at every corner
     - ``make clock-tree``
     - A0 and B0 pass (r22); clk spread at slow 0.379 ns on A0 and 0.501 ns on B0 (r22); A0 clk 2.44 ns mean at slow, axi_clk 0.037 ns ahead of it (r13)
   * - spare share, mix, reach, clock leaves and chains
     - ``make spares``
     - A0 and B0 pass (r22)
   * - outline, utilization, keep-outs, pin sides and order, chains, layers
     - ``make check-floorplan``
     - A0 and B0 pass on the final DEF (r22)
   * - slack of the paths that A1 lengthens
     - ``make a1-reserve``
     - 0.928 and 0.974 ns (r22)
   * - hand-off views against the layout and the budgets: LEF size and pins against the DEF, pin order, both netlists, the Liberty ports of each corner, the plan's budgets against the constraints, the slow model's port arcs within their budgets, every connected net in each SPEF with its corner's factor, the GDS top cell; each standalone SDC timed against the project's constraints, every model arc against flat timing, the clock tree paths against the mean arrival
     - ``make check-views``
     - A0, A1 and B0 pass (r22): least input margin 0.610, 0.611 and 0.885 ns, least output margin 1.198, 1.197 and 1.473 ns; at r15 the models lay within -0.01 to +5.75 ps of flat timing for A0 and A1
   * - equivalence of the routed netlist with the RTL, plain and word-level
     - ``make equiv``, ``make b0-equiv-words``, ``make b0-equiv-a1``
     - pass for A0, A1 and B0 (r22)
   * - power split and clock spread by branch
     - ``make power-split clock-branches``
     - sums equal to sign-off's power figures (runs r14 and r19)
   * - sign-off's DRC with the kit's extra rules
     - ``make drc-full``, ``make b0-drc-full``
     - A0 and A1 pass, 862 rules each (run r15); B0 too (run r21)
   * - A1 GDS against A0
     - ``make a1-xor``
     - no change outside Metal1 to TopMetal2 (r22)
   * - whole-design slack after each A1 script
     - ``make a1-layout``
     - +0.041 ns setup, +0.044 ns hold in the flow (r13)
