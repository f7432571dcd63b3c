r18: revision B0
================

Revision B0 is A1's function laid out afresh in A0's outline and pins, with channel spines in the clock tree and register clock gating of its own. This run built it from commit c43fc4f (``b0/b0_register_gating.patch`` and ``flow/b0/settings.tcl`` as committed there), in a build folder of its own, and signed it off. Run r17, the spines alone, is recorded here too. ``B0`` stands for the build folder, and the commands are those of ``make b0-final`` with ``B0_DIR``, ``B0_DESIGN_JSON`` and ``B0_PATCHES`` pointing into it:

.. code-block:: text

   make b0-final B0_DIR=B0 B0_DESIGN_JSON=B0/design.json B0_PATCHES=B0/b0_register_gating.patch
   signoff run signoff/iowa_mqm_b0.toml -D b0_dir=B0 -j 8 --record --out B0/signoff
   signoff run signoff/iowa_mqm_b0_power.toml -D b0_dir=B0 -j 2 --only power,ir --out B0/signoff_power
   make scan clock-tree spares xcheck check-floorplan b0-equiv-a1 equiv-words clock-branches power-split path-skew ...

The flow took about 4 minutes with 8 threads, and the final DEF's checksum begins 2b10db35. The whole sign-off run took 35 minutes, beside other runs.

Sign-off
--------

``iowa_mqm_b0`` ends in SIGNOFF FAIL with 26 checks passed. Open, and listed in ``signoff/pending``:

- power, ir and goals: the locked B0 limits name the workload run ``test=workload``, and B0's bench, which repeats A1's runs with ``+a1``, names it ``test=workload,a1``. The checks stop on the name. The power configuration runs power and IR drop on the same files with the run's plusargs, and both pass there.
- crossings: ``rst_n reaches u_enqueue_input.g_skid_gate[0].u_skid_gate.u_cell.GATE, which is no flip-flop`` and 6,786 more. The gates that open in reset take the core reset, after the test-mode reset mux, into their enables.

=====================================  ==========================  ==========================
Figure                                 A0 (r13)                    B0 (r18)
=====================================  ==========================  ==========================
setup at slow, hold at fast            +0.057 ns, +0.040 ns        +0.054 ns, +0.077 ns
power at typical, workload             53.0 mW                     35.345 mW (power configuration)
IR drop                                0.26% VDD                   0.091% VDD, 0.117% VSS (power configuration)
clock slew                             94.6 ps                     106.0 ps
clock skew (sign-off)                  0.38 ns                     0.482 ns
synthesized cells, placed cells        87,424, 113,051             85,046, 114,005
die area                               5,954,081 um2               the same, frozen check passes (pins, pin order, outline)
coverage, lines and branches           98.9%, 98.2%                98.9%, 98.2%
mutants, all and control               29 of 30, 20 of 20          93.3%, 100%
DRC, LVS, antenna, routing             pass                        pass, 0 router violations
=====================================  ==========================  ==========================

The project's own checks on the same layout all pass: ``make scan`` (16 chains, 14,057 scan flops), ``make xcheck`` on B0's sources, ``make clock-tree``, ``make spares`` (2.06%, 113 clusters, farthest cell 137.7 um), the floorplan check on the final DEF, ``make b0-equiv-a1`` (B0's synthesis against A1's patched RTL) and ``make equiv-words`` (the routed netlist against a synthesis of B0's sources, 25 s). Both proofs take the clock gates as enables, leave the registers free rather than paired, and take a clear to end away from a clock edge. The plain check of the routed netlist against B0's RTL with the synthesis hints, which proves A0, found no relation for 536 gated registers, and with the resets named it ran out of its budget after 22 minutes. A netlist with one ``nand2`` made a ``nor2`` fails ``make equiv-words``.

Power and clock network
-----------------------

=========================  =============  =============  =============
Part, mW                   Baseline r16   Spines r17     B0 r18
=========================  =============  =============  =============
clock tree                 21.007         12.587         10.281
clock gates                0.301          0.299          0.476
registers                  20.760         20.749         13.399
SRAMs                      2.277          2.276          2.276
other logic                9.322          9.167          8.885
leakage                    0.028          0.027          0.027
total                      53.694         45.106         35.345
=========================  =============  =============  =============

Every sum equals sign-off's figure (``make power-split``). By part of the clock network in r18: trunk 3.03 mW, gates 0.47, gated subtrees 1.94 (12,396 registers), free logic branches 4.04 (1,183 registers, 3.4 uW each), channel and SRAM branches 1.16 (402 sinks, 2.9 uW each, against 22.5 in r16), ``axi_clk`` 0.12. The clock network draws 10.76 mW, under the project's 14 mW aim. With every gate open, the nets behind the gates would switch 177 pF, about 32.5 mW (an estimate at 1.2 V, 28.5 mW in r16).

Each channel's spine has 6 to 10 leaves and up to two taps in place of 21 to 56 of the tree builder's leaves, and its root sits 0.0 to 0.12 ns after the ``clk`` mean after moving up two or three levels and, for five of six, one delay cell. Inside a channel the registers spread over 0.03 to 0.08 ns. ``clk``'s registers as a whole spread 0.484 ns at slow (2.146 to 2.631 ns), against the project's aim of 0.25 ns and 0.302 ns in the baseline. The gated registers spread 0.379 ns among themselves, the free ones 0.379 ns, and the clock pins of the 206 gates 0.606 ns.

.. image:: r18_clock_branches.png

Worst paths
-----------

The 100 worst setup endpoints at slow have +0.054 to +0.300 ns of slack in the flow's extraction. 63 are SRAM reads into the descriptor capture registers (−0.26 to −0.23 ns of skew), 33 run between the queue state, admission and dequeue registers, and 9 are enables of per-queue gates (−1.29 to −1.12 ns). All have negative capture-minus-launch skew, as on A0 and the baseline.

The first run
-------------

A first B0 layout gated the free FIFO's entries and the allocator's recycle, popped-slot and list-head arrays with a gate for each element, and drew 34.15 mW. Its sign-off stopped in the rtl check: sign-off's reading of the RTL takes each of those arrays for a memory written on several clocks (``Not mapping memory u_queue_manager.u_free_fifo.entry ... write clock 1 is incompatible with other clocks``) and leaves it as a ``$mem_v2`` cell. Those arrays now stay free. That layout also had one SRAM data pin over the slew limit after the routed repair (0.684 ns against 0.595 ns at ``u_group_table`` ``A_DIN[30]``), which r18 does not have; the routed repair has no second round for slew.

Views
-----

``make views`` and ``make check-views`` on the same layout, with 4 threads beside CI, took 149 s and about 5 minutes and pass: LEF, pins and pin order against the DEF, netlists, Liberty ports, budgets, SPEF at each corner, the standalone SDC files (307 ports, slack equal with the project's constraints), the model arcs within their bounds, and the clock latency. The mean register arrival of ``clk`` is 2.343, 1.500 and 1.018 ns at slow, typical and fast, within 0.003 ns of A0's views.

Not run
-------

DRC with the kit's extra rules, and ``make signoff`` as one command. The crossings item is not fixed. The equivalence with A1 is proved for the design, not register by register.
