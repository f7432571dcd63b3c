r13: make signoff from a clean checkout, A0 and A1
===================================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 4234422, with ``build`` a link to an empty folder. It built A0 from synthesis to GDS and its views, applied both A1 scripts to the routed A0 layout, checked the A1 GDS against A0's, proved the routed A1 netlist equal to the patched RTL, synthesized the patched RTL and wrote A1's views. It then ran the project's own checks on both revisions and one whole sign-off run of each, A0 first. The command took 6,237 s in all (1 h 44 min), about 30 minutes of it before the first sign-off run.

The A0 layout is bit for bit the one of run r11 (the final DEF and netlist have the same checksums), since the flow's inputs are unchanged and it runs at a fixed thread count. The A1 layout equals the one built in the working tree from the same scripts.

Sign-off
--------

=================================  =====================  =====================
Item                               A0                     A1
=================================  =====================  =====================
verdict                            SIGNOFF PASS, 28 pass  SIGNOFF PASS, 29 pass
setup, slow                        +0.057 ns              +0.053 ns
hold, fast                         +0.040 ns              +0.040 ns
electrical (slew, load, fanout)    pass                   pass
IR drop, VDD                       0.26% (3.09 mV)        0.26% (3.09 mV)
clock slew                         94.6 ps                94.6 ps
power, typical                     53.0 mW                53.0 mW
mutants, all and control           29 of 30, 19 of 20     29 of 30, 19 of 20
coverage, lines and branches       98.9%, 98.2%           98.9%, 98.3%
frozen (placement, base layers,    not applicable         pass, 0 changes
pins, pin order, outline, tree)
=================================  =====================  =====================

A0's run passed 28 checks (lock, frozen, rebuilt, levels, faults and record not applicable) and A1's 29 (frozen among them). A1's frozen check counted no cell added, removed, resized or moved and 193 nets routed again, more than the scripts touch, because the router moved neighbouring wires. A1's own paths meet with 0.283 ns or more at the slow corner in the flow, and A1's worst path is an A0 path (+0.053 ns against A0's +0.057 ns). DRC ran the kit's 590 main rules; its extra rules and density were not run (``[decks] extra_rules = false``).

Both runs wrote their figures to ``runs/signoff.csv`` (``--record``), which is committed as written. The lock check was not applicable in the clone, which has no copy of the locked limits beside it, so it is judged in the release runs instead.

The project's own checks
------------------------

Every own check in the command passed on both revisions: the bench (hazards) in the simulator on the A0 and the patched RTL, the four-state reset check, the scan shift (16 chains, 14,054 flops, A1's chains of A0's lengths), the clock-tree and spare checks, the A1 reserve (0.928 ns on the AD decision, 0.974 ns on the DQ head select), the views' check of A0 and of A1 (least input margin 0.610 and 0.611 ns, least output margin 1.198 and 1.197 ns), the floorplan check of the final DEF, the GDS XOR (no change outside Metal1 to TopMetal2) and the equivalence of both routed netlists with their RTL.

Earlier attempts
----------------

Two earlier clean runs of the command stopped before a result. In the first, the A1 layout rules had read their design JSON prerequisite before the rule that makes it was included, so a1-equiv found no design JSON (fixed in commit f0ae408). In the second, every build step and own check passed, and sign-off refused ``--record`` together with ``--release`` (``SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own``). The release bars now run on their own with ``make release``.

Before the run
--------------

The A1 scripts of this run replace those of run r12. The underflow event now passes two spare registers on its way across the core (finding R22), and the event bypass drives its new loads from local spare inverters. In the working tree the flow read +0.041 ns of setup and +0.044 ns of hold over the whole A1 layout, and sign-off's slack and electrical checks alone read +0.053 ns and +0.040 ns with every electrical item passing. A second try of the event bypass had loaded the AD decision's nand2 with 1.7 mm of wire, which cost A0's allocator paths 0.6 ns (−0.565 ns at ``free_slots[10]``) while every changed endpoint met, so each script now fails when the whole design's slack falls below zero.

Release runs
------------

``make release THREADS=8`` then ran sign-off's release bars in the working tree on the builds of the same layouts (A0's final DEF and netlist and A1's final DEF have the clean build's checksums), with the testbench of commit 7b81e23, whose new tests catch the earlier survivors. Both end in SIGNOFF PASS with nothing open: A0 with 30 checks (tree of commit cb09436), A1 with 31 (tree of commit d8f20d0), the lock and record checks among them. The commits between them change only records and documents.

=================================  =====================  =====================
Item                               A0 release             A1 release
=================================  =====================  =====================
verdict                            PASS, 30 checks        PASS, 31 checks
setup, hold                        +0.057 ns, +0.040 ns   +0.053 ns, +0.040 ns
mutants, all and control           29 of 30, 20 of 20     29 of 30, 20 of 20
coverage, lines and branches       98.9%, 98.2%           98.9%, 98.3%
record (figures within 2%)         pass                   pass
=================================  =====================  =====================

The survivor left in each level's default draw is the allocator's ``list_busy`` without its reset, which a legal reset clears at its first clock edge. ``make release`` took 3,963 s. CI passed on a clean clone of commit d8f20d0 in 1,788 s while the release ran beside it.
