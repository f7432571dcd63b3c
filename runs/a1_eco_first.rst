A1 built from the routed A0 layout
==================================

The two A1 scripts (``eco/a1_event_bypass.tcl`` and ``eco/a1_underflow.tcl``) were run with ``make a1`` on the routed A0 layout of the first A0 build whose netlist kept the nets that A1 connects to. Each script takes its spares by distance, routes only the nets that it touches and checks that no instance moved or came in. The final stage then wrote the A1 database, DEF, netlist and GDS.

Result
------

=========================  =====================================  =====================================
Figure                     Event and head bypass                  Underflow flag
=========================  =====================================  =====================================
gates changed              22: 21 spares, 1 A0 gate rewired       22 spares, one of them a scan flop
nets routed again          75                                     53
routing, antenna faults    0, 0                                   0, 0
instances moved or added   0 of 292,208                           0 of 292,208
worst setup at slow        +0.232 ns (``stage2_slot[10]``)        +0.718 ns (the flag's D)
worst hold at fast         +0.287 ns (``stage2_slot[3]``)         +0.373 ns (the flag's D)
=========================  =====================================  =====================================

The rewired A0 gate is the one where ``handoff_was_empty`` meets the hand-off compare. Repair had moved it off ``handoff_match`` onto an inner gate of the compare, and its ``handoff_was_empty`` input is now tied low. The flag flop keeps its clock leaf and scan link, and its output net is renamed ``u_register_file.underflow_flag``.

The whole layout read +0.023 ns of setup at the slow corner and +0.055 ns of hold at the fast corner by the flow's own extraction, against +0.028 ns and +0.053 ns for A0. The GDS XOR passed with every layer outside Metal1 to TopMetal2 unchanged (Metal2 drawing differed in 7,996 polygons, Via2 in 8,098). The equivalence check proved the routed A1 netlist equal to the patched RTL (exit 0), with registers unpaired and ``scan_en`` held at 0, in about 1.5 minutes.

Sign-off's logic group (``--only logic``) passed size, structure, crossings, equiv, rtl and frozen. The frozen check counted 0 cells added, removed, resized or moved and 223 nets routed again, more than the scripts' 128 because the router moved neighbouring wires.

Timing, cause and fix
---------------------

The first build took each spare at the middle of its pins, with a net counted at its driver. That put two gates of the event and bypass script far from the paths that they load. The admit net (``slot_take``) is driven from the west edge, so counting it at its driver pulled the event gate 600 um away from AD. A net is now counted at its pin nearest to the gate's other pins. The and2 of the head bypass had gone by the ``stage2_slot`` registers, and its wire slowed ``handoff_match`` on the DQ head path by 1.8 ns. It now sits beside that net's driver.

======================================  ===========  ===========
Event and bypass script                 First build  Fixed
======================================  ===========  ===========
``event_valid`` D                       -1.313 ns    +0.319 ns
whole layout after the script           -1.623 ns    +0.023 ns
======================================  ===========  ===========

The register file and the copy-count columns lie at opposite ends of the core, so the clear of the flag crosses it. Placing the flag's gates took four tries:

======================================================  ==========  =============
Place of the clear's nand2                              Flag D      Whole layout
======================================================  ==========  =============
middle of its pins, in the first build                  -0.039 ns   (as above)
by the flag, ``operation_data[2]`` crossing the core    +1.344 ns   -1.037 ns
a third of the way, both inputs crossing a third        -0.159 ns   -0.159 ns
by the flag, with the copy of ``operation_data[2]``     +0.718 ns   +0.023 ns
nearest to it
======================================================  ==========  =============

``operation_data[2]`` also drives the 144 queues' profile registers, which missed setup by up to 1.037 ns when it crossed the core. It reaches them through a tree of inverters, and the clear now takes the copy in that tree nearest the flag, so only ``error_write`` crosses.

With the nand2 a third of the way, a range of layers for the clear's two legs made it worse in every case, against the router's own choice of -0.159 ns: Metal5 -0.506, Metal4 to Metal5 -0.596, Metal3 to Metal4 -1.409, Metal2 to Metal3 -1.500 ns. The scripts therefore leave the layers to the router.

Open
----

A later A0 build has no net ``ad_was_empty``: synthesis keeps it, and placement's repair takes it out. ``make a1`` stops on it at once (``eco: the A0 layout has no net u_queue_manager.u_admission.ad_was_empty, which A1 connects to``), so A1 has no layout on that A0 yet. Slack here is the flow's extraction, and sign-off's timing and layout groups were not run on A1.
