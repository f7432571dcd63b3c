r11: sign-off of A0 passes
==========================

The flow of commit 4f06c96 was built from synthesis to GDS in build/iowa_mqm, and ``signoff run signoff/iowa_mqm.toml -j 6 --record`` read it: SIGNOFF PASS, 29 checks passed, with no ``[[retimed]]`` entry and no pending row for A0 but the placement gate's. ``runs/signoff.csv`` holds its figures. The same commit passed ``.ci/run`` on a clean clone with an empty HOME in 808 s.

Between r08 and r11 the flow came to time each corner as sign-off does (r10), the queue file's clock-gate enables start at decoded registers (finding R16), every port has a buffer that no repair may take out (R18), clock buffers join their registers' channel and axi_clk's delay ends in buffers (R19), synthesis names array bits as sign-off's reading does (R20), the SRAM wrappers give each BIST input its functional twin's net (R21), repair buffers stay out of far channels, the spares stand on a lattice and stay where it put them (r09), and the AD decision and DQ head endpoints are repaired with A1's 0.5 ns in hand.

=================================  ================  ================
Item                               r08 (ea09569)     r11 (4f06c96)
=================================  ================  ================
verdict                            FAIL, 26 pass     PASS, 29 pass
setup, slow                        −0.267 ns (30)    +0.057 ns
hold                               +0.036 ns         +0.040 ns
macro input slew over the limit    1 pin             0
ports without a buffer             159               0
rtl check                          with [[retimed]]  every register paired
IR drop VDD / VSS                  0.28%             0.26% / 0.16%
clock slew, typical                148.8 ps          94.6 ps
power                              52.4 mW           53.0 mW
cell area                          1,815,603 um2     1,818,220 um2
spare share                        2.89%             2.06%
=================================  ================  ================

The project's own checks on the same layout: ``make clock-tree`` reads clk's registers within 0.379 ns at slow (0.593 ns on the layout of commit 48bc046, 0.43 ns at r08), 0.240 ns behind the clock gates and 0.304 ns on free branches, axi_clk 0.037 ns ahead of clk's mean, and 0.212 to 1.331 ns (mean 0.306 ns) of capture-minus-launch skew on the 100 worst setup paths. ``make spares`` passes (113 clusters, 2.06%, farthest cell 134.8 um). ``make a1-reserve`` reads the AD decision at 0.928 ns and the DQ head select at 0.974 ns, both over the 0.5 ns reserve, and the underflow flag's nets at 0.694 ns (an estimate against the error flags' required time).

Not run on this layout: the views' check, the scan shift and the four-state check (CI ran the scan shift and the early checks on its own build of the same commit), and ``make signoff`` as one command.
