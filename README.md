# IOWA-MQM

IOWA-MQM is the multicast replication and egress queue manager of a carrier Ethernet access switch with twelve 1GbE and four 10GbE ports. It takes one stored-packet descriptor a cycle from the buffer manager, replicates multicast packets over a 1,024-entry group table, admits or drops each copy against one of eight threshold profiles, links admitted copies into its egress queues, and answers the egress scheduler's dequeue requests in exactly five cycles. A stored packet's handle goes back to the buffer manager once its last copy has left. It is one flat block in IHP SG13G2 at 128 MHz with 18 SRAMs. Revision A0 is the base layout, and A1 will be a metal-only respin of it.

![Placed layout, run r04](runs/r04_place.png)

The specification is in `doc/`: `interface.rst` (ports, protocols and registers), `plan.rst` (clocks, resets, pipelines, hazards, budgets, floorplan), `model.rst` (the protocol models) and `design_review.rst`.

## Status

This is the trial netlist at full size, placed and clock-tree built on the designed floorplan. It is not signed off: no routed layout exists yet, and no whole sign-off run has been made. The figures below come from commit 48cb468 (run r04 in `runs/`), except where another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, setup uncertainty 0.23 ns | 7.8125 ns | +0.001 ns after the clock tree, -0.433 ns at placement (estimated parasitics) | r04 |
| Hold, uncertainty 50 ps, slow and fast | met | +0.071 ns after the clock tree | r04 |
| Throughput | 1 copy enqueued and 1 descriptor dequeued a cycle | 1.0 and 1.0 (bench run workload) | bench at 48cb468 |
| Instances | about 105,000 | 112,999 placed, 95,216 synthesized | r04 |
| SRAMs | 18 | 18 | r04 |
| Utilization with spares | 62% | 59.3% at placement, 63.6% projected | r04 |
| Outline | 2:1 rectangle | core 3,512.64 x 1,757.70 um (1.998), not frozen | r04 |
| Spare cells | about 2% of cell area, 200 um reach | 2.60%, 143 clusters on a 193 um pitch | r04 |
| Pins | data on the south edge, AXI4-Lite, clocks, resets and scan on the west | 157 south, 152 west, in order | r04 |
| Signal layers | Metal1 to Metal5 | not routed yet | r03 |
| Static IR drop | 3% per rail | not run | |
| Port budgets, AXI4-Lite, scan shift | as locked | constraints pass the early sign-off run | r04 |

Closed: the specification and interface, the protocol models (`make model`), the RTL at full size, the self-checking testbench (eleven runs pass; mutants 27 of 30 and 18 of 20 caught, coverage passes), the four-state reset check, synthesis, equivalence of the placed netlist with the RTL, the floorplan, power grid, scan swap and 16 stitched chains, spare cells, placement and the clock tree.

Open (each is listed in `signoff/pending`):
- Global routing stops on congestion beside the macro row (`runs/r03_route_congestion_160.rst`), so there is no routed database, GDS, parasitics or hand-off views yet, and no whole sign-off run.
- Placement setup is -0.433 ns before the clock tree's repair.
- The clock tree's register slew (215 ps in run r02) is over the 150 ps that sign-off allows.
- The instance count is 7.6% over the plan; NUM_QUEUES (now 160) may go one or two steps lower.
- RTL freeze has not been declared, and the A1 respin has not been started.

## Building

The project needs the installed sign-off command `signoff`, the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow platform in `$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools described in `tools/README.rst`, which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make check` | the test command that CI runs: bench, flow from a clean build as far as the clock tree, stage gates, early sign-off, floorplan check, equivalence |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stage by stage; a stage reruns only when its inputs' content changes |
| `make views` | hand-off views (GDS, LEF, Liberty by corner, netlist, SPEF, SDC) |
| `make model` | the protocol models, outside CI |
| `make xcheck` | the four-state check that no control output is unknown after reset |
| `make signoff` | everything from a clean checkout to GDS and the whole sign-off run, outside CI |

CI runs `.ci/run`, which calls `make check`.
