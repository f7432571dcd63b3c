r19: B0 with the gates' reset term from the synchronizers
==========================================================

Commit 8c45318 changes B0 alone: the clock gates that open in reset take each reset synchronizer's last stage (``b0/b0_reset_sync_gates.patch``). B0 was built from that commit in the working tree, in a build folder of its own (``build/b0_r3``), with ``make b0-final`` at 8 threads (3 minutes 6 seconds from synthesis to the final layout), and its final DEF has the checksum ``b89a4bef…``. Sign-off's checks ran on it in four groups, each with its own output folder, and the project's own checks one by one:

.. code-block:: text

   make b0-final B0_DIR=B0 B0_DESIGN_JSON=B0/design.json THREADS=8
   signoff run signoff/iowa_mqm_b0.toml -D b0_dir=B0 -j 8 --only slack,electrical,crossings --out B0/so_quick
   signoff run signoff/iowa_mqm_b0.toml -D b0_dir=B0 -j 4 --only lock,design,bench --out B0/bench
   signoff run signoff/iowa_mqm_b0.toml -D b0_dir=B0 -j 4 --only coverage,mutants,gatesim,size,equiv,rtl,structure,frozen,placement,macros,grid,routing,power,ir,corners,parasitics,clocks,sdc,constrained,exceptions,rebuilt,levels,goals --out B0/so_mid
   signoff run signoff/iowa_mqm_b0_power.toml -D b0_dir=B0 -j 2 --only power,ir --out B0/signoff_power
   make b0-scan b0-clock-tree b0-spares b0-path-skew b0-xcheck b0-equiv-a1 b0-views b0-check-views b0-clock-branches b0-pictures ...

A ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a clean clone of commit 8c45318 then rebuilt A0 and A1 with run r13's DEF checksums (``344fd748…`` and ``479a59c8…``) and B0 with the checksum above, so the figures of the trial build hold for that layout. It passed its own checks and A0's whole sign-off (SIGNOFF PASS, 28 checks, setup +0.057 ns, hold +0.040 ns, the figures of r13), and was ended during A1's sign-off when the machine's disk filled with old build folders. Its B0 views step had also taken A0's views (see below). Run r20 repeats the command.

The B0 fix
----------

In run r18 the gates' open-in-reset term was the core reset after the test-mode mux. Synthesis then built that reset net as ``rst_n`` and the synchronizer's last stage into one AND term beside the mux, a form in which case analysis on ``test_mode`` cannot remove ``rst_n``, and sign-off's crossings check found the pin at 6,787 gate and register pins. With the term taken from ``sync_reset_n`` (the last stage, or high in test mode), synthesis maps the test mux to a ``mux2`` again, ``rst_n`` drives only the first stage and the mux, and the crossings check passes. A first version, with the last stage alone, was proved different from A1's RTL by ``make b0-equiv-a1`` with ``test_mode`` high and the pin released while the stage was still low (a gate open where A1 holds); the version with ``| test_mode`` is proved equal with ``test_mode`` free.

Sign-off
--------

Every group passes but power, ir and goals of the main configuration, which stop on the workload run's name as in r18 (``signoff/pending``). Crossings passes (6 of 7 items and the pending row's own item, which asked for the row's removal). Antenna, DRC and LVS were not run on this layout; they passed on r18's, and run r20 runs them.

=================================  ==========================  ==========================
Item                               B0 (r18)                    B0 (r19)
=================================  ==========================  ==========================
setup, slow                        +0.054 ns                   +0.010 ns
hold, fast                         +0.077 ns                   +0.089 ns
power, typical                     35.345 mW                   34.867 mW (power configuration)
IR drop                            0.091% VDD, 0.117% VSS      0.092% VDD, 0.091% VSS (power configuration)
clock slew                         106.0 ps                    90.9 ps
clock skew (sign-off)              0.482 ns                    0.496 ns
synthesized cells, placed cells    85,046, 114,005             85,309, 111,867
coverage, lines and branches       98.9%, 98.2%                98.9%, 98.2%
mutants, all and control           28 of 30, 20 of 20          27 of 30, 20 of 20
crossings                          fail (rst_n at 6,787 pins)  pass
frozen (pins, pin order, outline)  pass                        pass
=================================  ==========================  ==========================

B0's mutant survivors are the allocator's ``list_busy`` without its reset (as on A0), ``test_mode`` inverted in ``stages[1] | test_mode`` of the axi_clk synchronizer, which the bench cannot reach since it never drives ``test_mode`` high and the registers behind those gates are cleared by their own reset, and ``ar_move`` stuck at 1 as the condition of ``ad_bytes_base``'s load, which was not analysed. The testbench is locked for B0, so they are listed and the bench is not changed.

Own checks
----------

On the trial build: ``make b0-scan`` (16 chains, 14,057 scan flops), ``make b0-xcheck``, ``make b0-clock-tree`` (clk 2.038 to 2.540 ns at slow, mean 2.379 ns, spread 0.501 ns; axi_clk mean 2.376 ns), ``make b0-spares`` (2.08%, 113 clusters, farthest cell 134.5 um), ``make b0-equiv-a1`` (EQUIVALENT with the registers free, ``test_mode`` free and ``scan_en`` held low) and ``make b0-path-skew``, all passing. In the interrupted ``make signoff``, on its own B0 build: the bench and four-state check on B0's sources, ``make b0-scan``, ``b0-clock-tree``, ``b0-spares``, the floorplan check on B0's final DEF, ``make b0-equiv-words`` and ``make b0-equiv-a1``, all passing.

In that command ``make b0-views`` and ``make b0-check-views`` took A0's views, because the calling make exported A0's ``REVISION_DIR`` and the ``b0-`` rule did not name B0's. Commit 2ee3131 names it. B0's views were then written and checked on the trial build with the same final DEF: ``make b0-views`` (170 s) and ``make b0-check-views`` (67 s) pass, with the least input margin 0.885 ns at ``deq_req_valid`` and the least output margin 1.473 ns at ``deq_rsp_data[20]`` in the slow model, every port's slack equal with the standalone SDC files, and the mean register arrival of ``clk`` 2.2854, 1.4855 and 1.0175 ns at slow, typical and fast (A0 2.3420, 1.4991 and 1.0146 ns).

Power and clock network
-----------------------

=========================  =============  =============  =============  =============
Part, mW                   A0 r14         Baseline r16   B0 r18         B0 r19
=========================  =============  =============  =============  =============
clock tree                 20.644         21.007         10.281         9.715
clock gates                0.301          0.301          0.476          0.477
registers                  20.697         20.760         13.399         13.459
SRAMs                      2.281          2.277          2.276          2.276
other logic                9.062          9.322          8.885          8.913
leakage                    0.027          0.028          0.027          0.027
total                      53.012         53.694         35.345         34.867
=========================  =============  =============  =============  =============

Every sum equals sign-off's figure (``make power-split`` on the power configuration's run of the trial build). By part of the clock network in r19: trunk 2.35 mW, gates 0.47, gated subtrees 1.94 (12,396 registers), free logic branches 4.14 (1,183 registers, 3.5 uW each), channel and SRAM branches 1.16 (402 sinks, 2.9 uW each), ``axi_clk`` 0.13. The clock network draws 10.19 mW, under the project's 14 mW aim (A0 20.9 mW). With every gate open, the nets behind the gates would switch 183.9 pF, about 33.9 mW (an estimate at 1.2 V and 128 MHz).

``clk``'s registers spread 0.501 ns at slow (2.038 to 2.540 ns), against the project's aim of 0.25 ns (A0 0.379 ns, r18 0.484 ns); the clock pins of the 202 gates on ``clk`` spread 0.735 ns.

.. image:: r19_clock_branches.png

Worst paths
-----------

The 100 worst setup endpoints at slow (``make b0-path-skew``, flow's extraction) have +0.033 to +0.293 ns of slack: 51 SRAM reads into the capture registers (skew −0.26 to −0.23 ns), 42 between the queue state, admission and dequeue registers (−0.36 to −0.10 ns) and 7 enables of per-queue gates (−1.26 to −1.11 ns). All have negative capture-minus-launch skew. The worst is an enable of a per-queue gate, +0.033 ns in the flow and +0.010 ns at sign-off: the flow reads it 0.023 ns kinder, inside the routed repair's 0.03 ns margin.

Equivalence register by register
--------------------------------

``make b0-equiv-a1``'s job with ``registers: paired`` on the same synthesis ends with no answer (exit 2, "unmatched registers"): 256 clock-gate latches have no partner (144 in A1's synthesis, 112 in B0's), and each differing point that it lists (16 shown of 1,248) has the core synchronizer's last stage low, a register held in reset, where B0's open gate lets the data pin take a new value and A1's takes the register's own. Its search for a run in which the designs part ended without one when its time ran out. Finding B4's register-by-register proof stays open.

Not run
-------

DRC with the kit's extra rules on B0's GDS (``make drc-full``): a whole sign-off run takes up to 30 GB of memory here, and the two were not run side by side.
