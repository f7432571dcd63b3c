r12: sign-off of A1
===================

``make a1`` ran both A1 scripts on the routed A0 layout of commit 4f06c96 (run r11), the GDS XOR found no change outside Metal1 to TopMetal2, and the equivalence check proved the routed A1 netlist equal to the patched RTL. ``make a1-signoff`` then ran ``signoff run signoff/iowa_mqm_a1.toml``: SIGNOFF FAIL, 28 checks passed, among them frozen (no cell added, removed, resized or moved; placement, base layers, pins, pin order, outline and clock tree kept), equiv, rtl, gatesim, bench, coverage, mutants, DRC, LVS, antenna and drop.

======================================  =================================================================
Item                                    A1
======================================  =================================================================
spare gates used                        22 for the event and head bypass, 22 for the underflow flag
setup, slow                             −1.480 ns on 2 endpoints, into the underflow flag's spare flop
hold                                    met
slew over the limit, slow               4 pins, worst 3.303 ns at ``spare_90_nand2_1_2/A`` (limit 2.507)
load over 300 fF                        3 pins at slow, worst 486.1 fF
fanout over 8                           4 pins, worst 11 at ``spare_31_and2_1_0/X``
======================================  =================================================================

Every miss lies on the underflow flag. ``count_read_zero`` arrives at about 7.6 ns beside the copy-count columns at the east end of the core, and the flag's clear (``error_write``) and its read term belong to the register file at the west end, so one of the two crosses the core through single spare gates, which a metal-only change cannot upsize or buffer. The event and head bypass change meets its paths (0.12 ns and more at ``stage2_slot``). A fix needs a spare flop and gates at each end with the flag's state carried across by a registered copy, or a second spare flop as a pipeline stage with the patch changed to match; the A1 script does neither yet. Each miss stands in ``signoff/pending``.

Not run: A1's views of this build, ``--record`` and the release run.
