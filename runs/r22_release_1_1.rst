r22: release 1.1, B0 signed off under its locked limits
=======================================================

The locked B0 limits now name the workload run by its plusargs, ``workload = "+test=workload +a1"``. Commit 53bdd1b copies them into ``signoff/iowa_mqm_b0.limits.toml``, and commit 300f715 removes the separate power configuration that runs r16 to r21 used, with its make step and its three pending rows. ``signoff lock`` gives ``LOCK PASS`` in the project's checkout (none of the 8 locked files missing or changed, no pending row off the locked list), and ``signoff validate signoff/iowa_mqm_b0.toml`` finds the keys, types and limits valid.

Quick check on run r20's build
------------------------------

``signoff run signoff/iowa_mqm_b0.toml -j 4 --only power,ir,goals`` ran on the B0 build of run r20 (final DEF ``b89a4bef…``) with the new limits and pending list. It took 643 s.

.. code-block:: text

   PASS  power        4 of 4 items passed, 306 s
   PASS  ir           2 of 2 items passed, 642 s
   ERROR goals        1 of 4 items passed, 0 s
   figures: power_mw=34.867

- power: ``34.87 mW on the run +test=workload +a1, mode func, corner typ_1p20V_25C``.
- ir: ``drop/VDD 0.092417 % (at most 3), 1.11 mV`` and ``drop/VSS 0.090667 % (at most 3), 1.09 mV``.
- goals: ``power_mw 34.867 (at most 45)`` passes. The other three goals (both throughput figures and the die area) have no figure in a run that leaves out the bench and size checks, which is why the group reads ERROR here. The whole run below passes all four.

A first try of the same command read the old pending list, which still held the power row. It failed with ``nothing fails under the pending row iowa_mqm_b0:power:run: remove the row``, as it should once the row is redundant.

make signoff from a clean checkout
----------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 300f715, with an empty build folder under ``/var/cache``. It took 8,476 s (2 h 21 min), with a peak of 20.7 GB resident, and ended with exit status 0.

.. code-block:: text

   SIGNOFF PASS iowa_mqm: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   SIGNOFF PASS iowa_mqm_a1: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   SIGNOFF PASS iowa_mqm_b0: 29 passed; not applicable: lock, rebuilt, levels, faults, record

The lock check is not applicable in a clone without the locked copies beside it, and the record check only writes with ``--record``.

Final DEF checksums (sha256):

========  ======================================================================  ============
Level     final DEF                                                               as in run
========  ======================================================================  ============
A0        ``344fd748220642994b1b6f2f3633f6b1f0384de81dd30734090622fc73677c01``    r13
A1        ``479a59c8ee1a3b606a3087515b9b7a2a46ef12cd7867fa89c1a81bf4a2970770``    r13
B0        ``b89a4bef445affe4a8c6089918ab3ac57792e7983f727a2007425f9b8f5b5011``    r19
========  ======================================================================  ============

No checksum changed.

=================================  =====================  =====================  ==============================
Item                               A0                     A1                     B0
=================================  =====================  =====================  ==============================
verdict                            SIGNOFF PASS, 28 pass  SIGNOFF PASS, 29 pass  SIGNOFF PASS, 29 pass
setup, slow                        +0.057 ns              +0.053 ns              +0.010 ns
hold                               +0.040 ns              +0.040 ns              +0.089 ns
power, typical                     53.012 mW              53.046 mW              34.867 mW
clock network power                20.947 mW              20.954 mW              10.194 mW
IR drop, VDD and VSS               0.258%, 0.162%         0.258%, 0.162%         0.092%, 0.091%
clock slew                         94.6 ps                94.6 ps                90.9 ps
coverage, lines and branches       98.9%, 98.2%           98.9%, 98.3%           98.9%, 98.2%
mutants, all and control           29 of 30, 20 of 20     29 of 30, 20 of 20     27 of 30, 20 of 20
goals                              3 of 3                 7 of 7                 4 of 4
=================================  =====================  =====================  ==============================

B0's sign-off lines for power, IR drop and goals:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1190 s
           note: activity comes from a run without cell delays, so glitch power is left out
   PASS  ir           2 of 2 items passed, 1470 s
           note: static, with ideal supplies: VDD over its 22 pin shapes on TopMetal2; VSS over its 23 pin shapes on TopMetal2
   PASS  goals        4 of 4 items passed, 0 s

   power total       34.87 mW on the run +test=workload +a1, mode func, corner typ_1p20V_25C
   ir drop/VDD       0.092417 % (at most 3), 1.11 mV at rebuffer2588 (3419.07, 1012.87)
   ir drop/VSS       0.090667 % (at most 3), 1.09 mV at clkbuf_5_5__f_clk (3394.32, 1009.65)
   goals power_mw    34.867 (at most 45)
   goals bench_enqueued_per_cycle 1 (at least 1); bench_dequeued_per_cycle 1 (at least 1)
   goals die_area_um2 5.9541e+06 (at most 5.9541e+06)

``runs/signoff.csv`` is committed as ``--record`` wrote it. Against run r20 it gains one row, B0's ``power_mw`` of 34.8667. Every other figure of the three levels is unchanged.

Own checks, in the same command
-------------------------------

All pass:

- the bench in the simulator on A0's sources and on A1's with ``+a1`` (``BENCH PASS``);
- the four-state check on A0's and B0's sources (``XCHECK PASS``);
- ``make scan`` on A0 and A1 (16 chains, 14,054 scan flops) and on B0 (16 chains, 14,057);
- ``make clock-tree`` and ``make spares`` on A0 and B0. ``clk``'s registers at slow spread 0.379 ns on A0 and 0.501 ns on B0, 0.320 ns behind the gates and 0.443 ns on the free branches;
- ``make a1-reserve``: AD decision 0.928 ns, DQ head select 0.974 ns;
- the A1 GDS XOR: no difference outside Metal1 to TopMetal2;
- ``make check-views`` on the views of A0, A1 and B0. Least input margin 0.610, 0.611 and 0.885 ns, and least output margin 1.198, 1.197 and 1.473 ns. Mean ``clk`` register arrival at slow 2.342, 2.343 and 2.285 ns;
- the floorplan check on A0's and B0's final DEF;
- the equivalence of A1's routed netlist with its patched RTL, of A0's routed netlist with its RTL, of B0's routed netlist with a synthesis of its sources, and of B0's synthesis with A1's patched RTL (``make b0-equiv-a1``). All four end ``EQUIVALENT``, with the registers free.

The baseline under the main configuration
-----------------------------------------

The baseline (A1's sources with A0's flow and settings, run r16) was laid out again with ``make b0base-final THREADS=8`` on commit 300f715 (268 s, final DEF ``34d8d280…``). No checksum of r16's baseline was recorded, so the two layouts cannot be compared bit for bit. The run then measured it with B0's main configuration. ``build/iowa_mqm_b0_base/design.json`` was copied from A1's, since the baseline has A1's sources:

.. code-block:: text

   signoff run signoff/iowa_mqm_b0.toml -D b0_dir=build/iowa_mqm_b0_base -j 4 --only bench,size,frozen,power,ir,goals

   PASS  size         2 of 2 items passed, 15 s
   PASS  bench        16 of 16 items passed, 55 s
   PASS  frozen       3 of 3 items passed, 194 s
   PASS  power        4 of 4 items passed, 318 s
   PASS  ir           2 of 2 items passed, 673 s
   FAIL  goals        2 of 4 items passed, 0 s
           fail power_mw: 53.694 (at most 45)

The baseline draws 53.694 mW (clock network 21.311 mW), as run r16 found, and B0 is 18.827 mW (35.1%) below it. Its IR drop is 0.229% on VDD and 0.203% on VSS. Its frozen check passes (pins, pin order, outline). The power goal fails there, as expected of the layout that B0's gains are measured against. The die area has no figure in a run without the placement checks.

Release bars
------------

``make release THREADS=8`` then ran sign-off's release bars (``signoff run ... --release``) on the build that ``make signoff`` left, A0, A1 and B0 one after the other. It took 6,182 s (1 h 43 min) and ended with exit status 0.

.. code-block:: text

   SIGNOFF PASS iowa_mqm: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS iowa_mqm_a1: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS iowa_mqm_b0: 30 passed; not applicable: lock, rebuilt, levels, faults

A release bar accepts no open item, so nothing is open on any level. Each level passes its record check against ``runs/signoff.csv`` as this run's ``--record`` wrote it (B0: 22 of 22 items). B0's lines in the release run:

.. code-block:: text

   PASS  power        4 of 4 items passed, 1041 s
   PASS  ir           2 of 2 items passed, 1357 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s

The release runs read the kit's main DRC rules only, as sign-off does above 10,000 cells; the extra rules passed on all three GDS files in runs r15 and r21 (``make drc-full``). The lock check is not applicable in the clone. ``signoff lock`` in the project's checkout gives ``LOCK PASS`` (8 locked files, none missing or changed, no pending row off the locked list).
