r09: spare clusters laid out from the reach
============================================

Spare clusters now stand on a lattice laid out from the 200 um reach, as the plan's section on spare cells describes (commits dc2e8ac and 4c52e7b). The layout of commit 4c52e7b was built from synthesis through the routed repair in a build folder of its own with 4 threads, and compared with the same stages built from commit 3961623, the last flow that places spares on a square grid.

Cause
-----

The square grid narrowed its pitch from 268 um in 5 um steps until its points off the macros made up the share, which stopped at 188 um. It then gave a cluster of its own to every 20 um bin that no grid point reached within 190 um. That fill counted the macros as blocked but not the placement blockages, which cover the 34 um gaps between back-to-back columns, the gaps between stacked macros and the strips along the north and west edges. 27 of the 157 clusters therefore started inside a blockage, and the legaliser moved them out, mostly into the strips under the shorter macro columns, where 27 clusters ended up, several side by side. The fill also took the bins in the order of their names, one cluster for each bin, instead of where one cluster would reach the most. The spares came to 3.08% of the other cells at placement and 2.85% routed.

Fix
---

The count now comes from the share, with the cluster's tie cells counted, and the lattice nearest that count from below is taken. Lattice points without room move to the nearest free point of their own cell, which carries the lattice's rows into the channels and strips. A cluster needs 20 um of free rows of its own region round it, and the reach is held at 185 um on 10 um bins. Free points still out of reach get clusters by greedy cover, and none were needed on this netlist.

Two earlier versions were tried on the flow of commit ed5a4b2 and dropped. Greedy cover alone, after a lattice that kept only its free points, needed 11 clusters for channels 3 and 5 and the east strip, whose lengths call for three each, and serving the farthest or the hardest point first gave 11 to 13. Without the room rule, a cluster set in the corner between a blockage edge and channel 3 was pushed 38 um west by the clock tree's legalisation, and one free point of the routed layout was then 201.6 um from a spare.

The first commit took the lattice nearest the share from either side. On the netlist of commit 3961623 that gave 117 clusters and 2.30% at placement, the edge of what the floorplan allows, so the second commit takes it from below.

Results
-------

The spare check (``make spares``) and the stage gate ran on each stage. The farthest free point was measured by a scratch script outside the repository on a 5 um grid over the core less macros, halos and placement blockages, to the centre of the nearest spare cell.

.. code-block:: text

   spares: 157 clusters, 3297 cells, 50990 um2, pitch 188 um
   spares: 113 clusters for a share of 116, 113 on a 171 x 214 um lattice and 0 to reach the rest, 2373 cells, 36700 um2, farthest free point 148.7 um
   check spare_reach: pass, 107931 cells checked, the farthest 139.9 um from spare_93 (rebuffer12122 at 247.9, 1169.9 um), 141.3 um along the axes, limit 200 um between centres
   check spare_share: pass, spares with their ties are 2.06% of the other cells' 1783187 um2, target about 2%, accepted 1% to 4%
   gate 5_eco: setup 0.029 ns, hold 0.059 ns, 0 unplaced, 0 supply pins on no net, 0 unrouted, 0 router violations

==============================================  =====================  =====================
Figure                                          Commit 3961623         Commit 4c52e7b
==============================================  =====================  =====================
clusters                                        157                    113
in the logic area, the channels                 97, 28                 80, 24
east strip, under the shorter columns           5, 27                  4, 5
spare area with ties                            50,990 um2             36,700 um2
share, placed                                   3.08%                  2.22%
share, after the clock tree                     2.89%                  2.08%
share, routed                                   2.85%                  2.06%
farthest cell, placed                           165.6 um               130.7 um
farthest cell, after the tree and routed        165.6 um               139.9 um
farthest free point, placed                     172.3 um               138.7 um
farthest free point, after the tree and routed  172.2 um               182.0 um
gate setup, placed                              -0.134 ns              -0.110 ns
gate setup and hold, clock tree                 -0.834 ns, -0.116 ns   +0.163 ns, +0.090 ns
gate setup and hold, routed repair              +0.040 ns, +0.081 ns   +0.029 ns, +0.059 ns
spare placement, one thread                     0.06 to 0.12 s         1.2 to 1.8 s
placement stage, 4 threads                      38 s                   37 s
==============================================  =====================  =====================

The utilization of the floorplan check fell from 60.4% to 60.2% placed, and from 64.7% to 64.4% projected. The floorplan check passed on both placed layouts.

Placed timing moves with any change of the spare pattern, because repair and legalisation start from other places. On the flow of commit cdf1741, five lattices of the new pattern (106 to 124 clusters) read -0.165 to +0.097 ns of setup at placement and -0.847 to +0.189 ns after the clock tree, and the old grid at four share settings (136 to 208 clusters) read -0.229 to +0.020 ns and -0.339 to -0.075 ns. The placed setup of this run, 0.024 ns better than the grid's, lies within that spread. The worst placed endpoints are entries of the free FIFO for the grid and of copy-count bank 3 for the lattice, both at the east end.

Open and unchecked
------------------

The clock tree's leaf buffers fill channels 0 and 4, and the tree stage's legalisation moves the clusters there up to 190 um along the channel, stringing one cluster's cells over 321 um. The grid's clusters in the same channels moved up to 178 um. The farthest free point went from 138.7 um to 182.0 um, within the reach but with less margin than the lattice was laid out for. Holding the spares in place once placement has legalised them would stop this, and that lies outside the spare placement.

The spare check's ``spare_flop_clock`` item fails on every placed layout, old and new, because the spare flops sit on the ``clk`` port net until the tree is built. It passed after the tree and routed.

The spare placement stops with an error when a free point has no place with room in reach. With 80 um of room asked for, it stopped with ``spares: 5727 free points lie out of reach of every place with room for a cluster``.

Sign-off was not run on these layouts, and the A1 scripts were not run on them. Those scripts take spares by place, and with 44 fewer clusters their nearest spares can lie further off. An interim build of the flow of commit 86c05b5 with this change failed its routed repair on two open tie nets beside macro pins. That flow was not routed without the change for comparison. Commit 09ccb6a has since given each macro's BIST inputs their functional twins' nets, which removed those tie nets, and the routed repair of commit 4c52e7b passed.
