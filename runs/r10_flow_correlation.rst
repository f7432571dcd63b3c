r10: flow timing against sign-off's, and the clock-gate enables
================================================================

Run r08 missed setup at the slow corner by 0.267 ns on 30 endpoints, every one an enable of a per-queue clock gate, while the flow's own extraction read the same layout as met (+0.143 ns). Two causes were found and fixed.

The flow extracted with ``-for_timing`` and read one set of parasitics at every corner. Sign-off extracts once with the kit's rules and via resistance and reads the SPEF with the capacitance multiplied by 1.12 at the slow corner and 0.88 at the fast one (the ``*C_UNIT`` line of its SPEF files). ``extract_corners`` in ``flow/settings.tcl`` now does the same, and every stage, the stage gate and the clock-tree report time with it. ``scripts/correlate_timing.py`` compares the flow's endpoint report with sign-off's ``sta.tsv`` for sign-off's worst 100 endpoints of each kind:

=============================  ===========  ==========  ================  ================
Layout, comparison             sign-off     flow        flow − sign-off   most optimistic
                               worst        worst       mean
=============================  ===========  ==========  ================  ================
r08 (ea09569), setup slow      −0.267 ns    −0.308 ns   −0.052 ns         +0.026 ns
r08 (ea09569), hold fast       +0.038 ns    +0.043 ns   +0.001 ns         +0.008 ns
48bc046, setup slow            +0.042 ns    +0.028 ns   −0.004 ns         +0.025 ns
48bc046, hold slow             +0.247 ns    +0.246 ns   −0.000 ns         +0.010 ns
48bc046, hold fast             +0.053 ns    +0.053 ns   −0.000 ns         +0.005 ns
=============================  ===========  ==========  ================  ================

The flow now reads at most 0.026 ns kinder than sign-off in setup and 0.010 ns in hold, so the routed repair keeps 0.03 ns of setup and 0.02 ns of hold in hand, in place of 0.35 and 0.05 ns. The flow's extraction reads about 1.8% more capacitance than sign-off's, which is why its mean lies on the pessimistic side.

The enables themselves were the second cause: a registered queue number compared with the gate's queue and or-ed over seven writers, against a gate clock about 1.2 ns earlier than its flops. Commit 2093b68 decodes each writer's queue number into registers (``doc/plan.rst``, RTL freeze, and finding R16). On the layout of commit 48bc046 the worst placed-and-routed path before the routed repair was still a gate enable (−0.345 ns, from ``stage4_popped`` through weak cells with 1 ns slews), and the routed repair mended it by resizing 37 cells.

``signoff run --only slack,electrical,clocks`` on the layout of commit 48bc046:

=================================  ================  ================
Item                               r08               48bc046
=================================  ================  ================
setup, func, slow                  −0.267 ns (30)    +0.042 ns
hold, func, fast                   +0.038 ns         +0.053 ns
hold, shift                        +0.036 ns         −0.084 ns (axi_rst_n)
macro input slew over the limit    1 pin             4 slow, 13 fast
ports without a buffer             159               1 (axi_rst_n)
=================================  ================  ================

The new misses have plain causes. The routed repair put slew buffers beside macro pins where ties and diodes left no room, and the placer moved 15 of them up to 1.7 mm away (``DPL-9537``), which left ``A_DIN[11]`` of one descriptor macro with a 2.4 ns edge. The macros' input slew limit is 0.38 ns at the fast corner, and tie cells shared by two BIST pins missed it. ``buffer_ports`` passed over ``axi_rst_n``, and the repair then took out its delay cells, which the shift mode's hold needs. The next layout repairs with 20% of slew and load in hand from placement on, gives every macro pin a tie cell of its own, buffers every port that ``buffer_ports`` leaves, puts the reset delay cells behind the port buffer and keeps them from repair.

Not run on this layout: DRC, LVS, antenna, power, drop and the logic checks.
