r20: make signoff from a clean checkout, A0, A1 and B0
=======================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 47b00ef, with an empty build folder. It built A0 from synthesis to GDS and its views, applied both A1 scripts, checked A1's GDS against A0's, proved the routed A1 netlist equal to the patched RTL, synthesized A1 and wrote its views, built B0 from synthesis to GDS with its views, ran the project's own checks on all three, and then ran one whole sign-off of each, A0 first, and B0's power configuration. The command took 8,822 s in all (2 h 27 min), 41 minutes of it before the first sign-off run, and ended with exit status 0 (sign-off ends B0 as OPEN, not failed, since its open items are listed).

This is the first run of the command with all three levels. Run r19's run of it, on commit 8c45318, was ended during A1's sign-off when the disk filled, and had written A0's views in the place of B0's; commit 2ee3131 mended the second. Commit 47b00ef changes no source or setting of any level against 8c45318.

Layouts
-------

A0's and A1's final DEF keep run r13's checksums (``344fd748…`` and ``479a59c8…``), and B0's has run r19's (``b89a4bef…``). The A1 GDS differs from A0's only on Metal1 to TopMetal2.

Sign-off
--------

=================================  =====================  =====================  ==============================
Item                               A0                     A1                     B0
=================================  =====================  =====================  ==============================
verdict                            SIGNOFF PASS, 28 pass  SIGNOFF PASS, 29 pass  SIGNOFF OPEN, 26 pass
open                               none                   none                   power, ir, goals (pending)
setup, slow                        +0.057 ns              +0.053 ns              +0.010 ns
hold, fast                         +0.040 ns              +0.040 ns              +0.089 ns
power, typical                     53.012 mW              53.046 mW              34.867 mW (power configuration)
IR drop                            0.26%                  0.26%                  0.092% (r19)
clock slew                         94.6 ps                94.6 ps                90.9 ps
coverage, lines and branches       98.9%, 98.2%           98.9%, 98.3%           98.9%, 98.2%
mutants, all and control           29 of 30, 20 of 20     29 of 30, 20 of 20     27 of 30, 20 of 20
antenna, DRC (main rules), LVS     pass                   pass                   pass
crossings                          pass                   pass                   pass
frozen                             not applicable         pass                   pass (pins, pin order, outline)
=================================  =====================  =====================  ==============================

A0's run passed 28 checks and A1's 29, with setup, hold, power and IR drop equal to run r13's. B0's run passed 26 checks, failed none, and left open the three items of ``signoff/pending``: the main configuration's power and IR-drop checks stop because the locked B0 limits name the workload run ``test=workload``, which is neither a run's name nor plusargs of B0's bench (its run is ``test=workload,a1``), and the power goal then has no figure. B0's power configuration, run last in the same command with ``--only power``, gives the power above. The figures of all three runs went to ``runs/signoff.csv`` (``--record``), which is committed as written; the lock check is not applicable in a clone without the locked copies beside it, and release runs judge it.

Own checks
----------

All pass in the same command: the bench in the simulator on A0's sources and on A1's with ``+a1``; the four-state check on A0's and B0's sources; ``make scan`` on A0 and A1 (16 chains, 14,054 scan flops) and B0 (14,057); clock-tree and spare checks on A0 and B0; ``make a1-reserve`` (0.928 and 0.974 ns); the A1 GDS XOR; ``make check-views`` on the views of A0, A1 and B0 (B0's slow model: least input margin 0.885 ns, least output margin 1.473 ns, mean ``clk`` register arrival 2.285, 1.486 and 1.018 ns at slow, typical and fast, as in r19); the floorplan check on A0's and B0's final DEF; the equivalence of A0's routed netlist with its RTL, of B0's routed netlist with a synthesis of its sources, of B0's synthesis with A1's patched RTL, and of A1's routed netlist with its patched RTL.
