r07: sign-off on the frozen outline
====================================

The flow of commit a9e364f built the level on the frozen outline (core 3,419.04 x 1,708.56 um) with the fixes that run r06 called for, and ``signoff run signoff/iowa_mqm.toml --record`` read the result. The flow's own figures after the routed repair were +0.123 ns of setup at the slow corner and +0.093 ns of hold at the fast corner, with no router violation and no antenna violation. Sign-off ended in SIGNOFF FAIL with 22 checks passed, DRC and LVS among them:

.. code-block:: text

   FAIL  structure    unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input": s_axi_araddr[0], s_axi_araddr[1], s_axi_awaddr[0], s_axi_awaddr[1]
   FAIL  antenna      1 nets break an antenna rule: net48482 on Metal2 at u_queue_manager.g_descriptor[2].u_high.u_macro/A_ADDR[3] (ratio 344.06, at most 200.00)
   FAIL  electrical   slew/func/slow_1p08V_125C: 4 pins over; worst u_queue_manager.g_descriptor[2].u_high.u_macro/A_DIN[9] 0.8205 ns (at most 0.5952)
   FAIL  slack        setup/func/slow_1p08V_125C: -0.15946 ns, u_queue_manager.g_descriptor[2].u_low.b_read_data[8]$_DFF_P_/Q to u_queue_manager.u_free_fifo.entry[5][4]$_DFFE_PP_/D; 93 of 28437 endpoints miss
   FAIL  slack        hold/shift/fast_1p32V_m40C: -0.045788 ns, axi_rst_n to u_axi_reset.stages[0]$_DFF_P_/D
   FAIL  clocks       slew/func/typ_1p20V_25C: 266.75 ps (at most 150), u_queue_manager.g_descriptor[3].u_high.b_read_data[13]$_DFF_P_/CLK; 14 of 13933 pins over
   FAIL  rtl          registers: 550 of 13620 registers' next states differ from the RTL; macros: 88 of 3768 macro inputs differ
   PASS  drc, lvs, equiv, gatesim, grid, ir, power, routing, parasitics, crossings, bench, coverage, mutants

The worst setup path read 0.28 ns slower in sign-off's parasitics than in the flow's: the launch clock 0.125 ns later and the capture register's output 0.128 ns slower into its 272 fF load. Sign-off notes that the kit's extraction rules are nominal and that it takes their capacitance times 1.12 at the slow corner; the flow's extraction does not. The routed repair now keeps 0.35 ns of setup in hand.

The address bits 1 and 0 of the register port are unread by design, and the interface now says so. The antenna net ends on a macro address pin, whose own Metal2 inside the macro is long, and the routed repair now puts a diode beside each of the 306 address pins. The register comparison by name could not pair or decide about 550 registers in the allocator, admission, replicator and dequeue units, while the equivalence check proved the routed netlist equal to the RTL with registers unpaired, and the gate-level runs passed on both netlists. Those modules are listed under ``[[retimed]]`` with that reason.

The static drop passed the 3% limit on both rails and the grid check passed. Density was not checked and the kit's extra DRC rules were not run (``decks.extra_rules = false``).

The floorplan check failed on this layout too: its chain trace followed at most 8 buffers in a chain link, and the hold repair after routing had put more into one link of chain 8, so the check reported the chain as not reaching ``scan_out[8]``. The scan shift simulation passed all 16 chains on the same netlist. The trace now follows 32 buffers.
