r04: the flow as CI runs it
===========================

``make check`` from a clean build at 160 queues, through the clock tree.

=================  ==============  ==============  ==============
Stage              Setup WNS (ns)  Setup TNS (ns)  Hold WNS (ns)
=================  ==============  ==============  ==============
placement          -0.433          -12.48          -0.204 (no repair)
clock tree         +0.001          0.00            +0.071
=================  ==============  ==============  ==============

Other figures of the run: 95,216 synthesized cells, 112,999 placed instances, 143 spare clusters (3,003 cells, 46,443 um2, 2.60% of cell area, on a 193 um pitch), core 3,512.64 x 1,757.70 um, utilization 59.3% with spares at placement and 63.6% projected after the tree and repair. The floorplan check passed every item (outline, utilization, spares, macro count, orientation, keep-outs, channels, pins, 16 chains). The early sign-off run passed sdc, constrained and exceptions, and the placed netlist was proved equivalent to the RTL with ``scan_en`` held low.

The stage gate found about 6,000 supply pins on no net, all on cells added after the floorplan. The place and clock-tree stages now connect supplies before they save. Placement setup (-0.433 ns) stays listed in ``signoff/pending``, since the clock tree stage's repair meets it and placement alone does not.
