IOWA-MQM design review record
=============================

The plan was reviewed before any design work, apart from its writing and with only the requirements and the plan as input. Concrete cases were worked through it step by step (areas and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards), its budgets were recomputed, and only faults that a failing case could show were reported. The plan was then corrected. Findings R1 to R10 come from that review. Findings R11 to R15 come from a later reading of the corrected plan, and the IOWA-MQM specification fixes them as its design decisions 1 to 5. Findings from R16 on come from sign-off runs of the layout, and each names its run.

No finding was set aside. The review did not cover the register map, the timing of the scan shift mode or the A1 patch scripts in detail, because the plan left those to the design. Later work that changes the architecture is reviewed the same way and added here.

Queue q, slots and cycles below follow the pipeline tables of the specification (T is the EW cycle of a copy, R the cycle of a request).

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 30 21

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - q holds one copy. A second copy for q is at EW in the same cycle as a DQ of q. The DQ takes the stale next as head, EW and DQ both write the count, and HU then writes next instead of head, so a copy is lost or a stale slot is sent. In a second case q holds two, the DQ reads link[tail] before it is written, AD sees one copy and skips the link write, and HU and LR both write next in R+3.
     - critical
     - B8 added (the EW slot becomes head after the pop). One priority order for head and next, in which LR writes next only for a valid read. Counts are written once a cycle as stored + enqueued − dequeued.
     - pipeline model, bench run hazards (depths 0 to 3, every relative cycle from −3 to +3)
   * - R2
     - Live handles share one copy-count bank. Write-backs come every cycle and closes every second cycle, so port A is asked for 1.5 writes a cycle, the write buffer overflows, a decrement is lost and the handle never returns.
     - major
     - Banks by handle[1:0], a four-entry write queue per bank that merges writes to one handle, S4 holding the close while the queue is full. The specification states the rate left when handles crowd one bank.
     - bench run count_banks, handle ownership in the pipeline model
   * - R3
     - Copies of one packet leave two cycles apart. The first CD writes the count at the edge that latches the second read on port B, which reads the old or an undefined word. B5 covers only consecutive cycles, so the handle leaks or is freed early.
     - major
     - B7 forwards each count read from all writes not yet in the array (CD results in flight, the write queue, the close write).
     - bench run departures (spacings 1 to 6), pipeline model
   * - R4
     - q holds one copy. A DQ sets the last flag, a new copy for q is written and its event reaches the port before the response with last at 1. A scheduler that sets its bit on the event and clears it on the last flag strands the new copy.
     - major
     - ``deq_rsp_last`` is taken from the count after the cycle in which the response register loads, that cycle's EW included. An event and a last flag for one queue in one cycle mean non-empty.
     - the testbench's scheduler model in all runs, on A0 and on the A1 RTL
   * - R5
     - Each free list can pop only every second cycle. Slots counted up from reset all start in bank 0, so once every free slot is on one list, enqueue runs at about 0.64 copies a cycle with slots to spare.
     - major
     - Banks by slot[1:0], two free lists that take pushes and pops alternately whatever the bank, and a four-entry popped-slot buffer.
     - bench run workload after a phase that fills all 2,048 slots and drains them (FIGURE enqueued_per_cycle)
   * - R6
     - ``free_ready`` is held low. S2 stops transfers, but up to six packets already in the input stages still reach AD, are dropped and find no free FIFO entry, so handles are lost. With all 2,048 slots taken, a walk reaches AD with no slot. The free FIFO can be offered three handles in one cycle.
     - major
     - S2 is a credit for the handles that the pipelines can still deliver. S5 holds the walk in AD when no slot is free, so no copy is dropped for want of one. The free FIFO takes three handles a cycle.
     - bench runs free_stall and full_slots
   * - R7
     - AD read the queue file through the 256-way mux (about 6.1 ns with a select fan-out of 1.4 ns), then compared a 25-bit byte count (1.3 ns) and decided, about 8.3 ns against 7.58 ns at the slow corner before the 0.5 ns kept for A1.
     - critical
     - Admission split into AR (read, registered after the mux) and AD (forwarding, compare, decision). The A1 event source moves with AD, and the event register sits beside it.
     - layout run, placed timing of AR and AD at the slow corner with the 0.5 ns reserve
   * - R8
     - ``axi_rst_n`` falls just before the ``clk`` edge that takes a group-table write, so the register file captures a half-cleared request. ``rst_n`` falls after the slave took a read address, and the read data never comes. ``rst_n`` falls inside a macro's hold window, and its write enable, address and data change inside it.
     - major
     - Both resets synchronized for assertion and release, so every flop and macro input changes only at a clock edge. The slave answers a held access with SLVERR when the core enters reset.
     - bench run resets (each cycle of a register access and of a group-table access), recovery and removal of the synchronized resets in sign-off timing
   * - R9
     - The first floorplan's four macro groups do not fit a core of about 4,100 × 2,050 um. The north row and the east column collide at the corner by 27 to 147 um, and the placed-area estimate of 4.4 to 5.0 mm2 makes the core smaller still.
     - critical
     - All macros rotated into columns along the north edge, 512x16 macros stacked in pairs, columns facing in pairs across 100 um channels that open south, the group table at the upper west edge, one spacing rule.
     - layout run (trial placement with its congestion map and picture), the CI floorplan check of macro orientation, keep-outs and pin sides
   * - R10
     - After rotation the macros' Metal4 supply pins run east to west, parallel to Metal5, so Metal5 straps cannot cross them and TopMetal1 cannot reach them. No rotated macro is powered.
     - major
     - A Metal5 strap along each rotated macro's supply pin with a via array, crossed by TopMetal1. ``VDDARRAY!`` tied to VDD.
     - sign-off grid and IR checks at the first full pass, the power grid check in CI
   * - R11
     - A copy held in AD by S5 outlives the B4 forwarding window. q is empty, one slot is free, and copies X then Y arrive for q. X takes the slot. Y read q as empty in AR and is held. When a slot frees, Y still sees q as empty, HU writes Y over the head, and X is lost.
     - critical
     - Decision 1. While a copy is held in AD, every EW and DQ change of its queue is applied to its registered counts and tail exactly once.
     - long holds in the pipeline model, bench run hazards
   * - R12
     - A late empty response cancels a newer event. q holds one copy, requests for q come in cycles 0 and 2, and a copy is written in cycle 4. A scheduler that clears its bit on ``deq_rsp_empty`` clears it after the event and strands the queue.
     - major
     - Decision 2. ``deq_rsp_empty`` says only that the request found nothing, and ``deq_rsp_last``, valid on every response, is the only clearing indication.
     - messages model, bench run hazards
   * - R13
     - In A1 a DQ in T+1 takes the hand-off slot by bypass. If another copy of q is at EW in that cycle, B8 and HU's head write both write head, and the plan gave no priority.
     - major (A1)
     - Decision 3. B8 ranks above HU's head write.
     - A1 switch of the pipeline model
   * - R14
     - A departure of the open packet reads a count of zero, because the count is written only at close. A1's underflow flag would be set by ordinary multicast traffic.
     - major (A1)
     - Decision 4. The flag is set only by a departure that reads zero and that B6 has not counted, and A0 keeps the B6 match as a named net.
     - pipeline model, bench run multicast (departures before close, flag stays clear)
   * - R15
     - ``rst_n`` alone discards every live handle, and the plan gave the buffer manager no rule to recover them, so the handle pool shrinks with each reset.
     - major
     - Decision 5. Asserting ``rst_n`` releases every handle, and the buffer manager must be reset with the block or reclaim every handle that it had sent.
     - bench run resets, with a buffer-manager model whose handle pool persists across the reset
   * - R16
     - Run r08: the enables of the queue file's clock gates miss setup by up to 0.267 ns at the slow corner (30 endpoints). Each is a registered queue number compared with the gate's queue and or-ed over seven writers, against a gate clock about 1.2 ns earlier than its flops.
     - major
     - Every writer keeps its queue number decoded in registers loaded with the number (16 low lines and one line per group of 16), and a queue's write enable is an and of two lines (``iowa_queue_decode``).
     - assertions on each decoded register in every bench run; the equivalence check of the routed netlist; setup at the gate enables in the next sign-off run
   * - R17
     - Run r08: the flow's extraction read the r08 layout as met (+0.143 ns) where sign-off read −0.267 ns, because sign-off multiplies the nominal capacitance by 1.12 at the slow corner and 0.88 at the fast one, and the flow did not.
     - major
     - The flow extracts once as sign-off does and reads each corner's SPEF with its factor (``extract_corners``). The routed repair's margins come from the measured residual (0.03 ns setup, 0.02 ns hold).
     - ``scripts/correlate_timing.py`` on the worst 100 endpoints of each kind (run r10)
   * - R18
     - Run r08: 159 ports meet logic with no buffer, because the routed repair removed port buffers that were not protected.
     - minor
     - A buffer beside every switching port from placement on, do-not-touch; ``insert_buffer`` for a port that ``buffer_ports`` passes over (``axi_rst_n``), and the reset delay cells behind it, do-not-touch.
     - sign-off's electrical check (port buffers) in each run
   * - R19
     - Run r10: the registers of ``clk`` spread 0.59 ns at the slow corner. The leaf buffers of the macro capture registers joined no channel group and were legalized outside the exclusive channel, up to 700 um from their registers. ``axi_clk``'s delay cells overshot ``clk``'s mean by 0.42 ns.
     - minor
     - Clock buffers join the channel of their registers before their first legalization, and ``axi_clk``'s delay ends in buffers.
     - ``make clock-tree`` (spread by branch, launch-to-capture skew of the 100 worst setup paths)
   * - R20
     - Sign-off's register comparison names the bits of unpacked arrays over the whole array, and synthesis named them by element, so 549 registers from the allocator's free lists on did not pair.
     - minor
     - Synthesis names array bits as sign-off's reading does (``tools/README.rst``). The ``[[retimed]]`` entries that had stood for these registers are gone.
     - sign-off's rtl check
   * - R21
     - Runs r10 and later: the descriptor macros' BIST inputs, each tied on a net of its own, alternate at 0.51 um with their functional twins, and the router left knots between a tie net and an address net that no further call opened; the shared tie cells also left BIST pins over the 0.38 ns slew limit of the fast corner.
     - minor
     - Each BIST input shares its functional twin's net in the SRAM wrappers (BIST_EN stays low, so the macro ignores it), which takes about 1,000 tie cells out.
     - router violation reports; sign-off's electrical check at the fast corner
   * - R22
     - Run r12: A1's underflow flag misses setup by 1.480 ns, and its nets break the slew, load and fanout limits. ``count_read_zero`` arrives late beside the copy-count columns at the east end of the core and the flag's clear and read belong to the register file at the west end, about 4 mm away, so one of them crossed the core in one cycle through single spare gates. The event bypass also loaded ``admit`` and ``bypass_head`` past the fanout limit of 8.
     - major
     - The A1 patch registers the zero read twice on its way (``underflow_seen`` beside the copy counts, ``underflow`` halfway), and the flag sits in the register file, so each half of the way has a cycle of its own through spare inverters. The flag reads 1 two cycles later, as the A1 interface states. The event bypass drives its new loads from local spare inverters and two and gates.
     - errors and hazards runs with ``+a1`` (flag held at 0 and flag set by a counted departure both caught); the equivalence check of the A1 netlist; A1's sign-off run r13
   * - R23
     - A probe of the depth run: after all 2,048 slots have been taken and freed, a full-rate refill has one slot in the popped-slot buffer. A dequeue's link read that meets a pop of its own bank makes the pop wait for port B, and the walk stops for one cycle with about 2,045 slots free. With the probe's request moved from e+12 to e+28 of its case, the exact event check failed at every fourth offset (4k+1). The plan said that the buffer covers such a wait.
     - minor
     - No RTL change under the freeze. The plan and the IOWA-MQM interface state the one-cycle delay among the walk's delays. The testbench's reference model holds it in a refill that the depth run declares. A request whose link read meets the pop for the next cycle's AD in the same bank moves that copy and the walk behind it one cycle later, and the slot that the dequeue frees ends the refill.
     - depth run, whose ``refill_link_read`` case takes its request at offset 17 (walk held for one cycle) and, after a core reset and a second batch of all 2,048 slots, at offset 19 (pop of another bank, walk not held). Copies of the RTL without the stall and with a two-cycle stall both fail it.

Revision B0
-----------

The plan's section on revision B0 was reviewed before any B0 work, with only the requirements, the plan, the locked limits and the measured power and clock figures of A0 (run r14) as input. It looked for faults in ordinary operation, at limits and mode changes, and against the budgets. Scan shift with every gate open, the resets in test mode, hold at the fast corner and spare reach showed no failing case from the figures. The plan was then corrected for the four findings below. Runs r16 (baseline), r17 (channel spines alone), r18 (B0) and r19 (B0 with the gates' reset term from the synchronizers) are the revision's runs; runs r20 to r22 sign off that layout unchanged. Finding B5 comes from a later reading of the reset sequence, and run r23 signs off B0 laid out again with its fix.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 28 25

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by, and result
   * - B1
     - The target needs 8.05 mW off A1's 53.05 mW, but the tree's estimates come to 7.9 mW, and moving or cloning the per-queue gates cannot save 0.4 mW from subtrees that draw 0.64 mW at the workload, since each copy of a gate clocks every cycle. Register gating, the only other source, was an unsized fallback.
     - critical
     - Register gating is planned from the start and sized from the baseline's instance table before the tree is rebuilt, to a planned total of at least 9.5 mW. The gate move is credited with nothing at the workload.
     - power split of the baseline (r16, 53.69 mW), of the spines alone (r17, 45.11 mW) and of B0 (r18); the gating sized at about 13.5 mW and the spines estimated at 7 mW. Sign-off's power check of B0's own configuration, since the locked limits name the workload run by its plusargs: 34.867 mW, goal passed (r22, ``make signoff`` and the release bars); the baseline under the same configuration 53.694 mW (r22). B0 laid out again with finding B5's fix: 35.815 mW, goal passed (r23). Before that, through a separate power configuration: 35.345 mW (r18) and 34.867 mW (r19)
   * - B2
     - A chip balances its tree to A0's mean ``clk`` arrival. B0 shortens its trunk and its gated branches, so its latency moves, sign-off counts B0's port budgets from B0's own arrival and cannot see that, and nothing held B0's pins to A0's.
     - major
     - B0 is held to A0's pin shapes, pin order and outline by sign-off's frozen check against A0's final DEF. Its latency is its own, the views carry it, and the integration notes give the difference from A0 at each corner.
     - sign-off's frozen check on B0 (r18, r19, r22, r23): pass (pins, pin order, outline); ``make check-views`` on B0's views (r18, r19, r22, r23): pass; the latency table of the integration notes (r23, mean ``clk`` arrival at slow 2.383 ns; 2.285 ns in r19 and r22)
   * - B3
     - A0's worst setup paths were taken to lean on 0.212 to 1.331 ns of capture-minus-launch skew, so that a balanced tree would leave the worst at about −0.16 to −0.25 ns.
     - major
     - Before the tree is rebuilt, each of the 100 worst paths is listed with its slack and skew (``make path-skew``) and given to placement, with the time it must find, or to a named useful skew costed in power.
     - the list from A0's final layout: every one of the 100 has negative skew (−1.193 to −0.120 ns by the timer's arrivals, mean −0.012 ns by mean arrivals), so none leans on skew and no skew was named; the paths were given to placement and the spines (plan, Revision B0). B0's lists (r18, r19), all with negative skew, and sign-off's setup at slow: +0.054 ns (r18), +0.010 ns (r19, and r22 in SIGNOFF PASS), +0.058 ns (r23, laid out again with finding B5's fix, SIGNOFF PASS; its worst paths were not listed again)
   * - B4
     - The largest group of free registers that hold their value is the SRAM capture registers, which A1 loads every cycle because the macros hold their outputs. Gated, such a register keeps its own value where A1 takes the macro's, so a proof with the macro outputs free finds B0 and A1 different.
     - major
     - Gating goes to registers with a load enable in A1's RTL. A register that A1 loads every cycle from a macro is gated only with a sequential proof that models the macro's hold, or stays free. No capture register is gated.
     - ``make b0-equiv-a1``: B0's synthesis against A1's patched RTL (from r23 with B0's reset change), EQUIVALENT, with the registers free, not paired one by one (r18, r19, r22, r23; see below); the bench on B0's RTL (all 12 runs) and sign-off's gate simulation of B0's netlists (r18, r19, r23)
   * - B5
     - The register port's readies are loaded at ``axi_clk`` edges from the core's running flag, which falls with the core reset. With ``rst_n`` first low at clk edge E, the core enters reset after edge E + 1, but the readies stay high through the next ``axi_clk`` edge, so the port takes a transfer at edge E + 2 or E + 3 with the core in reset and answers it with SLVERR. The slave must learn of the reset two clk edges before the core acts on it, which only the pin itself does.
     - major
     - In B0 the core reset follows its synchronizer through two more clk registers and acts four edges after the pin falls, and the readies take the synchronizer's output (``b0/b0_core_reset_delay.patch``). The reset's length, and with it the minimum pin lengths, are unchanged. A0 and A1 are frozen layouts and keep the fault, which the integration notes state.
     - bench run ``reset_port`` (``rst_n`` first low at a clk edge with and without ``axi_clk``, a write and a read offered at every ``axi_clk`` edge from E − 2 to E + 7): fails on A0's, A1's and B0's earlier RTL and on B0's earlier synthesis (two handshakes, at E + 2 and E + 3), passes on B0's RTL and on B0's synthesis and final netlists (r23); sign-off's crossings check on B0 (r23)

The equivalence of B0's synthesis with A1's RTL proves every output and macro pin from any start, with the clock gates taken as the enables they stand for and a clear taken to end away from a clock edge. A run that pairs the registers one by one, on B0's synthesis of commit 8c45318 (run r19), ends with no answer: 256 clock-gate latches have no partner (144 in A1's synthesis and 112 in B0's, each listed with the cause "a clock gate"), and every differing point that it lists (16 shown of 1,248) has the core reset synchronizer's last stage low, that is, a register held in reset. There B0's gate is open and the register's data pin takes the new value, where A1's takes the register's own; the clear holds both registers. The run's search for a sequence in which the designs part found none before its time ran out, which proves nothing either way. So finding B4's proof is of the design, with the registers free, and not of each register one by one; the paired proof stays open, and a gate that opens in reset cannot meet it as the checker compares data pins.
