Revision A1 patches
===================

Revision A1 is A0 with two changes, each kept as a unified patch against the A0 sources. ``a1_event_bypass.patch`` moves the event register onto the AD decision and lets a dequeue in the cycle after the tail write take its head from the hand-off register. ``a1_underflow.patch`` adds the copy-count underflow flag in ``ERROR`` bit 2. Each patch covers the RTL, the testbench, the reference model and the revision A1 text of the IOWA-MQM interface, and the second applies on top of the first.

``make a1-rtl`` copies ``rtl/``, ``tb/`` and ``doc/`` into ``build/iowa_mqm_a1/src``, applies both patches there with ``patch -p1`` and no fuzz, and writes ``build/iowa_mqm_a1/design.json`` (``A1_DESIGN_JSON`` in ``mk/a1_rtl.mk``). That design JSON names the patched files and repeats every bench run of ``design.json`` with ``+a1``, which makes the reference model judge events and visibility by the A1 rules. ``make sim-a1`` runs one of them in the simulator (``A1_SIM_ARGS``, hazards by default), and ``make bench-a1`` runs sign-off's bench check with ``signoff/iowa_mqm_a1.toml``.

The logic below is given in the names of the A0 RTL. ``handoff_match``, ``ad_was_empty``, ``departure_in_record``, ``count_read_zero`` and ``error_write`` are kept by name through synthesis, and every register keeps its name.

Change 1: event from AD and head bypass
---------------------------------------

The event register is loaded from the AD decision instead of from EW, so the event of a copy written into an empty queue in cycle T is at the port in T. A request taken in T has its DQ in T+1, when the queue holds the copy but its head is written only at the end of T+1 by HU. That DQ now pops the queue and takes the popped slot from the hand-off register.

=======================  =======================================================  =============================================
Register or net          A0                                                       A1
=======================  =======================================================  =============================================
``event_valid`` D        ``enqueue_admit & enqueue_was_empty``                    ``admit & ad_was_empty``
``event_queue[7:0]`` D   ``enqueue_admit ? enqueue_queue : 0``                    ``admit ? ad_queue : 0``
``dequeue_allowed``      ``request_loaded & ~request_bad & ~repeated & ~hidden``  ``request_loaded & ~request_bad & ~repeated``
``stage2_slot[10:0]`` D  ``read_head``                                            ``bypass_head ? handoff_slot : read_head``
=======================  =======================================================  =============================================

``admit`` is ``slot_take`` (``ad_move & ad_admit``), the D input of the ``enqueue_admit`` flop. ``bypass_head`` is ``handoff_match & handoff_was_empty``, the same function as A0's ``hidden``, which synthesis does not keep. ``stage2_slot`` is the descriptor address register, and ``read_head`` is the queue file's head read for the DQ queue.

==========================  =============================================================  =====
Item                        Spare cells                                                    Gates
==========================  =============================================================  =====
``admit`` copies            two inverters on the earliest inverted copy of ``admit``,        2
                            beside the event register, one for ``event_valid`` and
                            three ``event_queue`` bits and one for the other five
``event_valid`` D           one and2 of ``admit`` and ``ad_was_empty``                       1
``event_queue`` D           eight mux2, each with A0 on its tie                              8
``bypass_head``             two and2 of ``handoff_match`` and ``handoff_was_empty``, one     2
                            for six selects and one for five, within the fanout limit
``stage2_slot`` D           eleven mux2, select ``bypass_head``, each taken midway           11
                            between the head read's last gate and its register bit
``dequeue_allowed``         the ``~hidden`` input of the gate that joins                     1
                            ``handoff_was_empty`` with the hand-off compare tied low
total                                                                                       25
==========================  =============================================================  =====

No flop is added. The event register (``event_valid``, ``event_queue[7:0]``) keeps its place beside AD and its reset, and now loads from AD. The hand-off register (``handoff_valid``, ``handoff_queue``, ``handoff_was_empty``, ``handoff_slot[10:0]``) feeds the head bypass, and ``stage2_slot`` takes the mux on its D input. ``enqueue_was_empty`` still feeds ``handoff_was_empty``.

The queue holds exactly one copy at such a DQ, so the pop makes no link read. The queue file already ranks the dequeue's head write above HU's head write in the same cycle, and a copy at EW in T+1 becomes the new head through B8, so B8 over HU holds with no gate. The new event gates load the AD decision path and the mux loads the DQ head path, which are the two paths that keep 0.5 ns of slack for A1.

Change 2: underflow flag
------------------------

``ERROR`` bit 2 becomes UNDERFLOW, a sticky flag set by a departure whose copy-count read at CD is zero. The B6 match ``departure_in_record`` already keeps a departure of the open packet out of ``departure_read``, so such a departure never sets ``count_valid`` and never reaches ``count_read_zero``. The flag therefore takes ``count_read_zero`` as it is, and A1 connects nothing to ``departure_in_record``.

``count_read_zero`` arrives late in its cycle beside the copy-count columns at the east end of the core, and the flag's clear and read belong to the register file at the west end, about 4 mm of wire away. A1 therefore registers the zero read beside the copy counts (``underflow_seen``), registers it again on the way (``underflow``), and lets each register's output cross half the distance in a cycle of its own, as the other error flags take their events from a register. A first form with one register crossed the whole way in one cycle through seven spare inverters, 0.7 to 1.0 ns each at the slow corner, and missed setup by 0.225 ns in the flow. The flag reads 1 two cycles later than a flag fed straight from ``count_read_zero`` would, which the specification states.

===========================  ====================================================================================
Register or net              A1 function
===========================  ====================================================================================
``underflow_seen`` D         ``count_read_zero``, in the copy-count unit
``underflow`` D              ``underflow_seen``, in the copy-count unit
reset of both                the copy-count unit's reset, the ``RESET_B`` tree of ``count_valid``
``underflow_flag`` D         ``underflow | (underflow_flag & ~(error_write & operation_data[2]))``
``underflow_flag`` reset     the core reset of the register file, the ``RESET_B`` tree of ``error_flags``
ERROR read, bit 2            ``underflow_flag``, loaded into ``read_data[2]`` where ``read_data[1:0]`` take ``error_flags`` for a read of ``0x000C``
===========================  ====================================================================================

``count_read_zero`` is ``count_valid & (count_value == 0)`` in the copy-count unit, one cycle after the count read. ``error_write`` is the register file's write strobe of ``ERROR`` and ``operation_data[2]`` the register holding bit 2 of the write data. A set in the cycle of a clearing write wins, as for the other bits. ``rst_n`` clears the flag and ``axi_rst_n`` does not.

=============  ==============================================================  ========
Item           Spare cells                                                     Gates
=============  ==============================================================  ========
event          one scan flop beside ``count_read_zero``                        1
crossing       two inverters, the second event register's scan flop and three  6
               inverters, spaced evenly along the way to the flag, so that
               the event arrives inverted
flag           one scan flop beside ``error_write`` and ``read_data[2]``       1
clear          nand2 of ``error_write`` and ``operation_data[2]``              1
hold and set   nand2 of ``underflow_flag`` and the clear, and nand2 of that    2
               and the inverted event into D
read select    ``state == EXECUTE & ~operation_write & operation_address ==    16
               3``, rebuilt from the registers in nor2 and nand2, since A0
               has no net for it
read term      and2 of the select and ``underflow_flag``, or2 into the D       2
               input of ``read_data[2]``
total                                                                          29
=============  ==============================================================  ========

Each spare flop keeps its clock leaf on ``clk`` and its place in its scan chain. Each reset pin joins the copy of its reset tree nearest to it that is below the fanout limit of 8. The script takes the crossing's cells at six points spaced evenly along a path down the east edge and then west along the row of spare clusters beside the register file, about 570 um apart.

Testbench and model
-------------------

Both patches change the testbench only where A1 differs. With ``+a1`` the reference model raises events in T, treats a copy as visible from its write cycle, and checks ``ERROR`` bit 2 against the underflows that the testbench forces. ``check_counters`` reads ``ERROR`` at the end of every run, so every A1 run also checks that the flag stays clear on legal traffic.

==========================  ================  ================================================================================
Case                        Run               Sequence
==========================  ================  ================================================================================
a1_b8_over_hu               hazards           a copy written into an empty queue in T and a request in T, alone and with a
                                              second copy at EW in T+1 (B8 over HU)
event_and_last_same_cycle   hazards           an event and a response with ``deq_rsp_last`` at 1 for one queue in one cycle
underflow_open_packet       hazards           a 15-copy packet whose first copy leaves while the walk is open, then ``ERROR``
                                              reads 0
forced_underflow            errors            one handle sent twice while its first packet's copies wait, so that the third of
                                              four departures finds the count at zero
UNDERFLOW register          errors            set, a write of 3 leaves it, a write of 4 clears it, ``axi_rst_n`` alone keeps
                                              it and ``rst_n`` clears it
==========================  ================  ================================================================================

Each fault below was put into a copy of the patched sources, and the runs named fail on it. The two flag faults were put into the first event register (``underflow_seen``) of the committed patch and run in the simulator with seed 1 (errors, hazards); the other rows, and the second seed of the hazards row, were run on the earlier form of the patch, whose flag took ``count_read_zero`` with no register between, and were not run again. Every run passes on the patches as committed in the simulator (errors and hazards) and in sign-off's bench check (all twelve, run r13).

=======================================================  ================================================================
Fault                                                    Runs that fail
=======================================================  ================================================================
A0 RTL, judged with ``+a1``                              hazards and multicast (both seeds), backpressure, depth, errors
A1 RTL, judged without ``+a1``                           all twelve, on event timing
flag held at 0                                           errors (``ERROR after a forced underflow: 0x000c reads
                                                         0x00000000, expected 0x00000004``)
flag also set by a departure that B6 counts              hazards, both seeds (``ERROR after departures of an open
                                                         packet``)
``stage2_slot`` loaded from ``read_head`` alone          ten of twelve, all but depth and errors
``event_queue`` loaded from EW, ``event_valid`` from AD  all twelve
=======================================================  ================================================================

The no-fuzz apply failed as intended on a copy of the repository in which the event register lines of ``rtl/iowa_admission.sv`` had been edited (``a1: eco/a1_event_bypass.patch does not apply to the A0 sources``). Both patches are regenerated from the committed A0 whenever A0 changes under their context.
