IOWA-MQM integration
====================

IOWA-MQM is placed in the chip as one hard block, ``iowa_mqm``, in IHP SG13G2. Its die is 3,439.20 × 1,731.24 um (5.954 mm2) with 18 SRAM macros inside, its data pins are on the south edge and its register port, clocks, resets and scan pins on the west edge. The chip connects its supplies on TopMetal2 and routes nothing across it. Revision A0 is the base layout and revision A1 a metal-only respin with the same outline and pins.

A0 and A1 are signed off by run r13, a ``make signoff`` of a clean checkout of commit 4234422 that ends in SIGNOFF PASS for both (A0 was first signed off by run r11, commit 4f06c96). Figures that name run r11 come from it. The figures of the views come from run r13, a ``make signoff`` of a clean checkout of commit 4234422, whose A0 layout is bit-identical to that of run r11 (the same final DEF and netlist) and whose A1 layout was made by that commit's A1 scripts (the r13 views). Release 1.0.1 writes the views again from the same layouts (the r15 views). Their models, netlists, LEF, pin files and clock files are byte for byte those of the r13 views and their SPEF differ only in the date line, so the figures of the r13 views stand for them. Only the SDC files are new. The few figures that still come from sign-off run r08 or from the views of its layout (the r08 views, runs/README.rst, Hand-off views) name that run. Figures read from the block's timing models, which are an abstract, are marked as estimates. The port behaviour is specified in the IOWA-MQM interface, and the build in the IOWA-MQM specification.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 18 20 48

   * - Clock
     - Period
     - Source
     - Drives
   * - ``clk``
     - 7.8125 ns (128 MHz)
     - the chip's clock controller
     - every unit but the AXI4-Lite slave, scan chains 0 to 14
   * - ``axi_clk``
     - 15.625 ns (64 MHz)
     - ``clk`` divided by two outside the block
     - the AXI4-Lite slave, scan chain 15

Every rising edge of ``axi_clk`` must reach its pin together with a rising edge of ``clk``. The block times the two clocks as one synchronous pair with no synchronizer between them, and a path that leaves on a ``clk`` edge without an ``axi_clk`` edge has one ``clk`` period for the crossing. The constraints create both clocks on their pins with the first rising edge at zero, so they allow for no skew between the two pins. Hold is checked on the shared edges.

Both trees inside the block are balanced against each other. The chip's tree must allow for the block's insertion delay, the mean arrival at the block's registers below, to balance the block against the registers that face it. The port budgets count from that arrival.

.. list-table:: Mean register clock arrival after the clock pin (r13 views)
   :header-rows: 1
   :widths: 31 23 23 23

   * - Corner
     - ``clk``, A0
     - ``clk``, A1
     - ``axi_clk``, A0 and A1
   * - slow, 1.08 V, 125 C
     - 2.3420 ns
     - 2.3426 ns
     - 2.2931 ns
   * - typical, 1.20 V, 25 C
     - 1.4991 ns
     - 1.4995 ns
     - 1.4529 ns
   * - fast, 1.32 V, −40 C
     - 1.0146 ns
     - 1.0149 ns
     - 0.9942 ns

The clock pins load the chip's tree with 0.0300 pF (``clk``) and 0.0301 pF (``axi_clk``) in the slow model of the r13 views, in A0 and A1 alike (estimate). In scan shift both clocks run at 25 MHz (40 ns) from the tester.

Resets
------

Both resets are active low and asynchronous. Each enters a two-stage synchronizer on its own clock for assertion and release alike, so a reset takes effect and ends the number of edges that the interface gives (Clocks and resets), or one edge later. In B0 that is four ``clk`` edges for ``rst_n``, two more than in A0 and A1. The clocks must run during reset. The resets may be asserted and released in any order.

.. list-table::
   :header-rows: 1
   :widths: 14 10 18 58

   * - Pin
     - Domain
     - Shortest assertion
     - Action of this reset alone
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - Clears every queue, the allocator, the pipelines, the free FIFO, the counters, the error flags, the profiles, the queue profile numbers and CONTROL, then clears the copy-count memory in the 512 cycles after the reset ends and sets STATUS.INIT_DONE. Responses owed to requests taken before the reset are not sent. Every handle that the block held is released and none is returned, so the buffer manager must be reset with the block or reclaim every handle that it had sent. The group table keeps its contents.
   * - ``axi_rst_n``
     - ``axi_clk``
     - 4 ``axi_clk`` cycles
     - Clears the AXI4-Lite slave and drops the responses that it still owes. An access that has reached the register file is performed whole or not at all. The core goes on moving traffic.

``enq_ready`` and ``deq_req_ready`` stay low from the first edge of the core reset until STATUS.INIT_DONE. The slave holds its ready outputs low while either reset is asserted. A0 and A1 keep a fault here: their register port can take a transfer at the first ``axi_clk`` edge after the core has entered reset, one or two ``clk`` cycles after it, and answers it with SLVERR. A master that asserts ``rst_n`` while it offers a register access must expect that answer from A0 and A1. B0 takes no transfer while the core is in reset. A transfer may be offered in the first cycle after its ready rises. With ``test_mode`` at 1 each reset comes straight from its pin, and the tester drives it in step with the shift clock.

In a two-state simulation that gives the block random start values, drive ``rst_n`` high for at least three ``clk`` edges (five in B0) before its first assertion. Otherwise the synchronized core reset may start low and never fall. An event-driven simulator clears a flop only at an edge of its clear or at its own clock edge. It therefore never clears the queue counts, bytes and profile numbers behind the per-queue clock gates, which stay closed in reset. A flop's clear in silicon acts on its level, so this concerns simulation only. It applies to A0, A1 and B0. In run r21 the depth run of the bench started from random values in the design alone, in the simulator's two-state trial, with seeds 1 to 9. It failed on A1's and B0's RTL from seeds 4 and 9 and passed from the rest. A scratch copy of the bench that holds ``rst_n`` high for the first three edges passed from seeds 4 and 9 on both. B0's RTL of run r23, whose core reset passes four registers, passed the same trial from seeds 1 to 33. The hazard stands there too, because all four registers can start low. The bench itself starts with the pins low, from zeros.

Port budgets
------------

Every port is registered at the block boundary. The budget inside the block is the clock period less the delay allowed outside and the setup uncertainty of 0.23 ns, counted from the mean register clock arrival. The delays outside are the ``-max`` values of ``constraints/func.sdc``. Every ``-min`` is 0, so data may change at the aligned clock edge. The block is timed with each input driven by ``sg13g2_buf_4`` and each port loaded with 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 10 10 18 22

   * - Pins
     - Edge
     - Clock
     - Outside (ns)
     - Inside (ns)
     - Least margin, r08 views (ns, estimate)
     - Least margin, r13 views, A0 / A1 (ns, estimate)
   * - ``enq_valid``, ``enq_data`` in
     - south
     - ``clk``
     - 3.1
     - 4.48
     - 1.49 (``enq_valid``)
     - not read
   * - ``enq_ready`` out
     - south
     - ``clk``
     - 3.1
     - 4.48
     - 3.83
     - not read
   * - ``free_valid``, ``free_handle`` out
     - south
     - ``clk``
     - 3.1
     - 4.48
     - 3.19 (``free_handle[3]``)
     - not read
   * - ``free_ready`` in
     - south
     - ``clk``
     - 3.1
     - 4.48
     - 1.44
     - 0.610 / 0.611, the least of every input
   * - ``event_valid``, ``event_queue`` out
     - south
     - ``clk``
     - 3.1
     - 4.48
     - 3.60 (``event_queue[5]``)
     - not read
   * - ``deq_req_valid``, ``deq_req_queue`` in
     - south
     - ``clk``
     - 3.5
     - 4.08
     - 1.26 (``deq_req_valid``)
     - not read
   * - ``deq_req_ready`` out
     - south
     - ``clk``
     - 3.5
     - 4.08
     - 1.97
     - not read
   * - ``deq_rsp_`` out
     - south
     - ``clk``
     - 3.9
     - 3.68
     - 1.79 (``deq_rsp_data[16]``)
     - 1.198 / 1.197 (``deq_rsp_data[24]``), the least of every output
   * - ``s_axi_`` in
     - west
     - ``axi_clk``
     - 7.8
     - 7.6
     - 4.65 (``s_axi_wstrb[0]``)
     - not read
   * - ``s_axi_`` out
     - west
     - ``axi_clk``
     - 7.8
     - 7.6
     - 6.38 (``s_axi_rdata[11]``)
     - not read
   * - ``scan_in`` in, functional mode
     - west
     - ``clk``, 15 on ``axi_clk``
     - 3.9
     - 3.68
     - 2.49 (``scan_in[3]``)
     - not read
   * - ``scan_out`` out, functional mode
     - west
     - ``clk``, 15 on ``axi_clk``
     - 3.9
     - 3.68
     - 2.67 (``scan_out[13]``)
     - not read

The margins are the budget less the slow model's arc (setup at an input, clock to output at an output, at zero input slew and with the 10 fF load) counted from the mean register arrival, as ``make check-views`` reads them. The check prints only the least input and the least output margin over all ports, so the r13 column gives those two. Every other input of A0 and A1 has at least the first and every other output at least the second. The r08 column was not read again. Those views were made before the port buffers and the other changes of run r11, and their least input margin (1.26 ns at ``deq_req_valid``) is more than twice that of the r13 views. ``s_axi_awaddr`` and ``s_axi_araddr`` bits 1 and 0 reach nothing, because every register is one word. The reset pins have no budget at the chip. Inside the block each reset pin's wire to its first synchronizer stage is bounded to 7.8 ns. In the shift mode every port has 20 ns outside a 40 ns period, and ``scan_en`` and ``test_mode`` are held at 1.

Every switching port has a buffer beside its pin that no repair may remove (run r11, sign-off's port-buffer check), so each input loads the chip's driver with one ``sg13g2_buf_4`` input and a short wire. In the slow model of the r13 views no data input takes more than 0.0065 pF (``s_axi_wdata[27]``) and ``test_mode`` takes 0.0159 pF, in A0 and A1 alike (estimates).

Pins
----

Signal pins are on Metal2 along the south edge (0.20 × 0.72 um) and on Metal3 along the lower west edge (0.72 × 0.20 um), in the order below. Each group sits in front of the unit that it serves, so the buffer manager's and the scheduler's facing pins should follow the same order. The exact place of every pin is in the pin-order view, ``iowa_mqm.pins``. Q is 8 bits at the block's 144 queues.

.. list-table:: Pin order of A0 and A1 (r13 views)
   :header-rows: 1
   :widths: 10 60 30

   * - Edge
     - Order
     - Pin centres along the edge
   * - south
     - ``enq_valid``, ``enq_ready``, ``enq_data[0]`` to ``[63]``, ``free_valid``, ``free_ready``, ``free_handle[0]`` to ``[10]``
     - 215.04 to 1,646.40 um
   * - south
     - ``event_valid``, ``event_queue[0]`` to ``[7]``, ``deq_req_valid``, ``deq_req_ready``, ``deq_req_queue[0]`` to ``[7]``, ``deq_rsp_valid``, ``deq_rsp_queue[0]`` to ``[7]``, ``deq_rsp_last``, ``deq_rsp_empty``, ``deq_rsp_data[0]`` to ``[47]``
     - 1,811.52 to 3,224.16 um
   * - west
     - ``scan_en``, ``test_mode``, ``scan_in[0]`` to ``[15]``, ``scan_out[0]`` to ``[15]``
     - 51.24 to 192.36 um
   * - west
     - ``rst_n``, ``clk``, ``axi_clk``, ``axi_rst_n``
     - 231.00 to 243.60 um
   * - west
     - write address, write data (with ``s_axi_wstrb``), write response, read address and read data channels, each valid and ready first
     - 282.24 to 765.24 um

Pins within a group stand 18.24 or 18.72 um apart on the south edge and 4.2 or 4.62 um apart on the west edge, on the routing grid. Offsets count from the die's west edge along the south edge and from its south edge along the west edge. The north and east edges have no pins. The pin-order view of A1 is the same file as that of A0.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS``, on TopMetal2. Each is a set of straps 2.2 um wide that run east to west across the core from x = 10.08 um to 3,429.12 um at a pitch of 75.6 um, 22 straps of ``VDD`` and 23 of ``VSS``, interleaved. The SRAMs' ``VDDARRAY!`` is tied to ``VDD`` inside. The chip's grid must reach the straps on TopMetal2. The abstract obstructs every layer from Metal1 to TopMetal2 over the whole outline.

At the bench workload the block draws 53.0 mW at the typical corner, and the static drop from its pins on the worse rail is 0.26% of the supply, 3.09 mV on VDD and 1.94 mV on VSS (run r11). The specification allows 3% on each rail measured from the block's pins, so the block takes about a tenth of that limit. The chip's own drop from its pads to the block's pins comes on top and is budgeted by the chip.

Scan
----

Sixteen chains are stitched through every flop. ``scan_en`` shifts them and opens every clock gate, and ``test_mode`` takes both resets from their pins. Both are held low in functional operation.

.. list-table:: Chains of A0 and A1 (r13, ``make scan`` on each final netlist, which the views copy as ``iowa_mqm.v``)
   :header-rows: 1
   :widths: 50 20 30

   * - Chains
     - Clock
     - Flops in each
   * - 0, 2, 5, 7, 10, 12
     - ``clk``
     - 929
   * - 1, 3, 4, 6, 8, 9, 11, 13, 14
     - ``clk``
     - 930
   * - 15
     - ``axi_clk``
     - 110

The chains hold 14,054 flops in A0 and in A1, the 226 spare flops included. A1 uses three of the spare flops for ``underflow_seen``, ``underflow`` and ``underflow_flag``, and each keeps its place in its chain, so the chains of A1 have the same lengths as those of A0. ``scan_out[15]`` carries the same signal as ``s_axi_rresp[0]``, each through a buffer of its own, because chain 15 ends on that output's register, so it toggles with the read response in functional operation.

Views
-----

``make views`` writes the views of A0 into ``build/iowa_mqm/views`` from the final layout, and ``make views REVISION_DIR=build/iowa_mqm_a1`` those of A1 from its own build. ``make check-views`` checks them.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``iowa_mqm.gds``
     - the layout, as the flow streamed it
   * - ``iowa_mqm.lef``
     - abstract with the outline, every pin and its antenna figures, and each used layer obstructed over the outline
   * - ``iowa_mqm_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models of the functional mode, one corner each
   * - ``iowa_mqm.v``
     - the flow's final netlist, without supply pins
   * - ``iowa_mqm_power.v``
     - the same netlist with ``VDD`` and ``VSS`` on every cell
   * - ``iowa_mqm_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - parasitics of each corner
   * - ``iowa_mqm_func_slow.sdc``, ``_func_typical.sdc``, ``_func_fast.sdc``, ``_shift_slow.sdc`` and the others
     - constraints of the functional and the scan shift mode, one file for each mode and corner
   * - ``iowa_mqm.pins``
     - pin order, one line a pin with its edge, layer, offset along the edge and centre
   * - ``iowa_mqm_slow.clocks`` and the others
     - mean register clock arrival of each clock at that corner

.. list-table:: Corners
   :header-rows: 1
   :widths: 16 34 34 16

   * - Corner
     - Standard cells
     - SRAMs
     - Capacitance
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``*_slow_1p08V_125C``
     - × 1.12
   * - typical
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``*_typ_1p20V_25C``
     - × 1
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``*_fast_1p32V_m55C``
     - × 0.88

The parasitics are extracted once from the final DEF with the kit's nominal rules and via resistance, as sign-off extracts them. The corner's capacitance factor stands in the header's ``C_UNIT`` (``*C_UNIT 1.12 PF`` at the slow corner), as in sign-off's own files, and a reader that takes the unit from the header needs nothing more.

Each model is written in a session that has only its own corner loaded, because with several corners the fast model would take the slow corner's clock-to-output and hide hold misses at the chip. The models are timed from the functional constraints without their ``set_driving_cell`` lines, so no port drive is folded into the arcs, with ``scan_en`` and ``test_mode`` held low and the clocks propagated through the built trees. The setup and hold arcs of the inputs hold the 5% derates. The clock-to-output arcs do not, and take the chip's own derates as any cell's arcs do. Neither holds the clock uncertainty. Early and late clock-to-output arcs stand apart, the early ones in the groups with an ``sdf_cond``. The shift mode has no model.

Each clock pin of the models carries a minimum and a maximum clock tree path, the earliest and the latest register clock arrival. The port budgets count from the mean arrival, which the ``.clocks`` files give, so the chip's tree is balanced to that figure and not to the maximum path (135 ps later for ``clk`` at slow, since the spread of ``clk``'s registers is 0.38 ns).

Each SDC file holds one mode at one corner and loads in any SDC timer on its own. The project's constraints place the port delays at the mean register arrival with a helper of the sign-off command, which picks at run time the register whose clock arrival lies nearest the mean. The views write that choice in. Each port delay counts from the clock pin of the named register (``-reference_pin``), and the register differs from corner to corner, so the files differ only in those names.

.. list-table:: Registers that the port delays count from
   :header-rows: 1
   :widths: 12 10 48 30

   * - Corner
     - Clock
     - A0
     - A1
   * - slow
     - ``clk``
     - ``u_queue_manager.u_queue_file.g_queue[68].g_used.bytes[11]$_DFFE_PP0P_``
     - ``u_queue_manager.u_queue_file.g_queue[62].g_used.next[8]$_DFFE_PP_``
   * - typical
     - ``clk``
     - ``u_queue_manager.u_queue_file.g_queue[82].g_used.bytes[14]$_DFFE_PP0P_``
     - ``u_queue_manager.u_queue_file.g_queue[51].g_used.bytes[15]$_DFFE_PP0P_``
   * - fast
     - ``clk``
     - ``u_queue_manager.u_queue_file.g_queue[56].g_used.tail[2]$_DFFE_PP_``
     - ``u_queue_manager.u_queue_file.g_queue[37].g_used.count[1]$_DFFE_PP0P_``
   * - slow, typical
     - ``axi_clk``
     - ``u_axi_slave.s_axi_rdata[6]$_DFFE_PP0P_``
     - the same
   * - fast
     - ``axi_clk``
     - ``u_axi_slave.s_axi_rdata[16]$_DFFE_PP0P_``
     - the same

Checks on the views
~~~~~~~~~~~~~~~~~~~

.. list-table:: Checks on the views (r15 views, written from the layouts of run r13)
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Result
   * - ``make check-views`` on the A0 views
     - pass: 20 view files, the LEF outline equal to the die, 311 LEF pins (2 supply) on the DEF's layers, places and directions, the order of 309 pins (157 south, 152 west), 113,051 instances in the power netlist with the same signal ports, 309 ports in each of the three models, 271 port budgets of the plan against the constraints, the slow arcs within them from the mean register clock (least input margin 0.610 ns at ``free_ready``, least output margin 1.198 ns at ``deq_rsp_data[24]``, estimates), every one of the netlist's 108,517 connected nets in each SPEF (111,290 nets) with its corner's factor, the GDS top cell over the die, the SDC files and models as below
   * - ``make check-views`` on the A1 views
     - pass, with A0's figures except the least margins (0.611 ns at ``free_ready`` and 1.197 ns at ``deq_rsp_data[24]``, estimates) and the nets (108,560 connected nets, 111,333 in each SPEF)
   * - standalone SDC against the project's constraints
     - the final netlist with its corner's SPEF, timed once with each, in both modes at slow and fast: the setup and hold slack of all 307 data ports and of the whole design are equal to 1 fs in A0 and A1. No file sources another or names a path.
   * - models against flat timing
     - see below
   * - models' clock tree paths
     - the mean register arrival lies between the minimum and maximum path at every corner (table under Views)
   * - SPEF against sign-off's own
     - not done on these views. On the r08 views each corner's file equalled the parasitics that sign-off extracted from the same DEF, except for its date line.
   * - timing in the model sessions
     - A0 slow setup +0.056 ns and fast hold +0.040 ns, where sign-off run r13 read +0.057 ns and +0.040 ns on the same layout. A1 slow setup +0.052 ns and fast hold +0.040 ns, where sign-off read +0.053 ns and +0.040 ns.
   * - ``make scan`` on each final netlist
     - pass on A0 and on A1, 16 chains, 14,054 scan flops, 1,004 shifts (run r13)

Models against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every port arc of the slow and the fast model is compared with flat timing of the final netlist and that corner's SPEF under the models' conditions: each port delay zero from the clock edge at the clock pin, no driving cell, no uncertainty, the 10 fF loads and the 5% derates. The flat figure is read from each port's slack (setup: period less slack, hold: less the slack, clock to output: the arrival). The clock-to-output arcs are scaled by the chip's derate (1.05 late, 0.95 early) before the comparison, because a timer applies it to the model's arcs. A positive difference means that the model is pessimistic. ``rst_n`` and ``axi_rst_n`` are left out, since the constraints bound them with ``set_max_delay``.

.. list-table:: Model less flat timing, A0 (r15 views; A1 differs by under 0.01 ps in the means)
   :header-rows: 1
   :widths: 22 10 17 17 17 17

   * - Arc
     - Arcs
     - Slow mean
     - Slow worst
     - Fast mean
     - Fast worst
   * - input setup
     - 320
     - +0.13 ps
     - +5.03 ps
     - +0.11 ps
     - +4.15 ps
   * - input hold
     - 320
     - +0.00 ps
     - +0.01 ps
     - +0.00 ps
     - +0.01 ps
   * - clock to output, late
     - 278
     - +1.14 ps
     - +5.75 ps
     - +1.02 ps
     - +1.53 ps
   * - clock to output, early
     - 278
     - +0.24 ps
     - +0.74 ps
     - +0.20 ps
     - +0.44 ps

The bound comes from what the Liberty tables can hold. A figure is printed with six significant digits, so it carries up to 0.005 ps for a value between 1 and 10 ns. The timer keeps times in single precision, which adds about 1e-6 ns a step near the 15.625 ns period, so 0.02 ps is allowed for a path of a few tens of arcs. The input checks are read at zero slew on both axes, which are table points. The clock-to-output tables give the delay at four loads (1.3, 93.6, 720 and 1,200 fF), and 10 fF plus the pin's own wire lies between the first two, where linear interpolation errs by at most h²/8 times the curvature. The curvature is taken from the first three points of each table, which gives 1.4 to 1.9 ps. The check fails where a model is more optimistic than its bound, or more pessimistic than its bound plus 10 ps. Pessimism is allowed because a model may take the worst of several paths, and 10 ps is under 5% of the setup uncertainty.

The flat timing for this comparison runs in the timer that writes the models. OpenROAD's timer, which sign-off uses, reads the same arcs within -1.0 to +4.9 ps at slow except hold, where the models are up to 38.6 ps pessimistic at slow and 15.8 ps at fast on a few inputs that fan out widely (``s_axi_arvalid``, ``enq_valid``). The two timers differ on those paths. The models err on the safe side there.

The GDS files of the views are copies of the final GDS files that the release runs of releases 1.0 and 1.0.1 sign off (the same checksums). Sign-off's DRC with the kit's main rules and LVS pass on them, and sign-off's DRC with the kit's extra rules as well (862 rules) finds no marker on either (run r15). Density was not checked. No chip has timed the block from these views yet, so the models have been compared with flat timing of the block alone, not across a hierarchy.

Revision A1
-----------

A1 keeps A0's outline, pins, supplies and cells. Its two changes are made with spare cells and routed on Metal1 and above, with no instance added or moved, so an XOR of the two GDS files shows no change below Metal1. At the ports A1 differs in two ways.

1. A copy written in cycle T into an empty queue raises ``event_valid`` in cycle T, not T+1, and is visible to a request taken in T or later. An event and a response with ``deq_rsp_last`` at 1 for one queue in the same cycle then mean that the queue is not empty, and the scheduler keeps its bit set.
2. ERROR bit 2 becomes UNDERFLOW, set when a copy leaves and its packet's copy count is already zero, and cleared by writing 1. The flag reads 1 from the third cycle after the count check of the departure that set it, because that check passes two registers on its way from the copy-count memory to the register file. A departure of a packet whose copies are still being issued never sets it.

A1 must be signed off again at A0's targets. Its r13 views passed the view check with A0's pins, ports and budgets, and the tables above give its figures beside A0's where they differ.

Revision B0
-----------

B0 has A1's function at the ports except in reset, where its core reset acts two ``clk`` edges later and its register port takes no transfer while the core is in reset (Resets, and the interface's Clocks and resets). It has A0's outline, pin shapes and pin order (sign-off's frozen check against A0's final DEF, runs r18, r19 and r23), and a layout of its own inside the core. It fits the place of A0 or A1 in a chip. Its clock network and register gating are new, so its clock latency is its own, and a chip's tree must take up the difference below. The figures are the mean register arrival that the views' clock files give (``iowa_mqm_CORNER.clocks``, the figure that the port budgets and the models count from), for A0's views of run r13's layout and B0's views of run r23's layout.

.. list-table:: Mean register arrival in ns (views)
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Corner
     - ``clk`` A0
     - ``clk`` B0
     - B0 − A0
     - ``axi_clk`` A0
     - ``axi_clk`` B0
     - B0 − A0
   * - slow
     - 2.3420
     - 2.3832
     - +0.0412
     - 2.2931
     - 2.2442
     - −0.0489
   * - typical
     - 1.4991
     - 1.5258
     - +0.0267
     - 1.4529
     - 1.4262
     - −0.0267
   * - fast
     - 1.0146
     - 1.0293
     - +0.0147
     - 0.9942
     - 0.9710
     - −0.0232

``make clock-tree``, which takes the mean of each register's early and late arrival, gives differences of the same size (``clk`` +0.035, +0.021 and +0.010 ns, ``axi_clk`` −0.034, −0.019 and −0.019 ns). By the views, B0 clocks its ``clk`` registers 0.041 ns later than A0 at slow. A chip that keeps A0's balance point gives B0's inputs that much more setup time and its outputs that much less. At fast, where hold is judged, B0 is 0.015 ns later. B0's views of run r23's layout pass ``make check-views``: every port's slack is equal with the standalone SDC files and the project's constraints, and the models' arcs lie within the derived bounds of flat timing. The spread of B0's ``clk`` registers is 0.388 ns at slow (A0 0.379 ns). B0 draws 35.815 mW at the typical corner on the workload run (A0 53.0 mW), by its own sign-off configuration (run r23). Sign-off's DRC with the kit's main rules and LVS pass on B0's final GDS (run r23). Its DRC with the kit's extra rules finds no marker among 862 rules (run r23). Density was not checked.

Known limits
------------

- When every live handle sits in one copy-count bank, that bank's write port carries one write for each departure and one for each close, and packets of m copies flow at m / (m + 1) copies a cycle (2/3 for two copies). Writes that merge raise the rate. The bench measured 0.916 copies a cycle for two-copy packets and 0.999 for mixed traffic in one bank (run r08). Handles spread over the banks flow at one copy a cycle.
- The scheduler must not name one queue in two consecutive cycles. Such a request is answered as empty and leaves the queue unchanged.
- A0 and A1 are signed off at the same targets (run r13: setup +0.057 and +0.053 ns at the slow corner, hold +0.040 ns at the fast corner). In A1 the UNDERFLOW flag reads 1 from the third cycle after the count check that found the zero, because the event passes two registers on its way across the block.
- While the free lists refill at full rate after every descriptor slot has been in use, a dequeue's link read can hold the walk for one cycle (IOWA-MQM design review record, R23). Enqueue events are then one cycle later than the idle pipeline gives.
- The GDS also holds the kit's unused standard cells as top cells of their own. A merge takes ``iowa_mqm`` as the block's top.
