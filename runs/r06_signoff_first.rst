r06: the first whole sign-off run
==================================

``signoff run signoff/iowa_mqm.toml`` read the routed layout of run r05 (the flow of commit f5fe389 with the routed repair's margins of d44dfcf, before the outline was frozen). It ended in SIGNOFF FAIL after 35 minutes on 8 jobs. The main lines of the report:

.. code-block:: text

   ERROR rtl          yosys exited with 1: final.v: Cannot add cell `\axi_clk_delay_0' because a signal with the same name was already created
   FAIL  antenna      1 nets break an antenna rule: net34401 on Metal2 at u_queue_manager.g_descriptor[3].u_high.u_macro/B_ADDR[3] (ratio 203.29, at most 200.00)
   FAIL  electrical   slew/func/slow_1p08V_125C: 42 pins over; worst u_queue_manager.g_descriptor[1].u_high.u_macro/A_BIST_DIN[0] 2.096 ns (at most 0.5952)
   FAIL  slack        setup/func/slow_1p08V_125C: -0.41248 ns, u_queue_manager.g_link[2].u_link.b_read_data[5]$_DFF_P_/Q to u_queue_manager.u_dequeue.return2_valid$_DFF_PP0_/D; 331 of 28439 endpoints miss
   FAIL  slack        hold/shift/slow_1p08V_125C: -0.080192 ns, axi_rst_n to u_axi_reset.stages[0]$_DFF_P_/D
   FAIL  clocks       slew/func/typ_1p20V_25C: 311.5 ps (at most 150), u_queue_manager.g_link[2].u_link.b_read_data[1]$_DFF_P_/CLK; 46 of 13935 pins over
   FAIL  drc          rule/NW.b1: 111 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um' at (242.78, 1685.88) ...
   PASS  grid, routing, lvs, macros, placement, corners, sdc, constrained, exceptions, mutants

Causes and fixes, each in a later commit:

- The axi_clk delay chain named its nets as its cells, which the netlist reader refuses, so equivalence, structure, crossings, power, drop and the final netlist's gate simulation could not run. The nets are named apart (07a54bd), and the final stage renames any net that shares an instance's name (a9e364f).
- The flow's timing was optimistic by about 0.5 ns on the worst path. The platform's via resistance is 2 ohm a cut, a tenth of the kit's figure that sign-off extracts with. The flow now takes the kit's figure (ed3c2ad).
- The slow macro pins were BIST and mask inputs tied by one tie cell along a macro's edge. Each few pins now get their own tie cell beside them.
- The well markers lay along the group table's east edge, where the capture registers stood 2 um from the macro. The halo is now 3 um.
- The clock slews were at capture registers in the channels, on leaves that spanned the channel. Sink clusters are now at most 80 um across, with a slew aim of 150 ps.
- The shift-mode hold miss is the tester's reset arriving against the delayed axi_clk tree. Each reset pin now has delay cells.
- The antenna net ends on a macro address pin, whose own Metal2 inside the macro is long. The router's check found nothing there.

The bench, coverage and gate-simulation items also failed on a reset case in test mode that was being added to the testbench while this run read it. The later runs pass that case on the RTL and on both netlists.
