# IOWA-MQM

IOWA-MQM is the multicast replication and egress queue manager of a carrier Ethernet access switch with twelve 1GbE and four 10GbE ports. It takes one stored-packet descriptor a cycle from the buffer manager, replicates multicast packets over a 1,024-entry group table, admits or drops each copy against one of eight threshold profiles, links admitted copies into its egress queues, and answers the egress scheduler's dequeue requests in exactly five cycles. A stored packet's handle goes back to the buffer manager once its last copy has left. It is one flat block in IHP SG13G2 at 128 MHz with 18 SRAMs. Revision A0 is the base layout, and A1 will be a metal-only respin of it.

![Routed layout, run r08](runs/r08_final.png)

The specification is in `doc/`: `interface.rst` (ports, protocols and registers), `plan.rst` (clocks, resets, pipelines, hazards, budgets, floorplan), `model.rst` (the protocol models) and `design_review.rst`.

## Status

The level is routed to GDS at full size on the frozen outline and has had whole sign-off runs in both modes. It is not signed off: the last run (r08 in `runs/`, on the layout of commit ea09569) ends in SIGNOFF FAIL on setup at the slow corner and on three electrical items, and each miss stands in `signoff/pending` with its figure. RTL freeze is declared: the RTL is as of commit 1a9e79e, and later RTL changes need a reason from a report, a review or a failing test. The outline is frozen at a core of 3,419.04 x 1,708.56 um and a die of 3,439.20 x 1,731.24 um (5.954 mm2). The figures below come from run r08 and from CI's build of commit ea09569, which is the same layout, unless another run is named.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, slow corner, setup uncertainty 0.23 ns | 7.8125 ns | -0.267 ns at sign-off (30 endpoints); +0.143 ns in the flow's own extraction | r08 |
| Hold, uncertainty 50 ps, slow and fast | met | +0.038 ns func, +0.036 ns shift (fast corner) | r08 |
| Throughput | 1 copy enqueued and 1 descriptor dequeued a cycle | 1.0 and 1.0 (bench run workload) | r08 |
| Instances | about 105,000 | 104,231 placed, 113,459 routed without fillers, 87,086 synthesized | r08 |
| SRAMs | 18 | 18 | r08 |
| Utilization with spares | 62% | 62.3% routed | r08 |
| Outline | 2:1 rectangle, frozen at RTL freeze | core 3,419.04 x 1,708.56 um (2.001), frozen | r08 |
| Spare cells | about 2% of cell area, 200 um reach | 2.89% of cell area in 157 clusters, farthest cell 165.2 um | r08 |
| Pins | data on the south edge in order, AXI4-Lite, clocks, resets and scan on the west | 157 south, 152 west, in order | r08 |
| Signal layers | Metal1 to Metal5 | routing passes, no router violation | r08 |
| Static IR drop | 3% per rail | 0.28% (3.36 mV) | r08 |
| Port budgets, AXI4-Lite, scan shift | as locked | constrained, sdc and exceptions pass | r08 |
| DRC and LVS | clean | both pass (the kit's main rules; extra rules and density not run) | r08 |
| Clock slew | 150 ps | 148.8 ps | r08 |
| Coverage | 90% of lines and branches | 98.8% and 98.2% | r08 |
| Mutants | the locked bars | 29 of 30 and 19 of 20 | r08 |
| A1 reserve on the DQ head and AD decision paths | 0.5 ns | not measured | |

Closed: the specification, interface and models, the RTL and testbench at full size (12 runs pass), synthesis, the floorplan, grid, scan (16 chains), spares, placement, clock trees, routing, the routed repair stage, GDS, and in sign-off the bench, coverage, mutants, gate simulation on both netlists, equivalence, structure, crossings, grid, drop, power, routing, antenna, DRC, LVS, clocks and port budgets. eqcheck proves the routed netlist equal to the RTL in CI.

Open, each in `signoff/pending`:
- Setup at the slow corner misses by 0.267 ns on 30 endpoints, from admission's queue number to the per-queue clock gates. The flow's extraction reads these paths as met, since sign-off takes the kit's nominal extraction capacitance times 1.12 at the slow corner. The flow must time with that factor.
- One group-table input pin is 0.04 ns over its slew limit, and 159 ports lost their port buffers in the routed repair.
- Placement alone misses by 0.352 ns before the clock-tree stage's repair.
- The A1 respin is not started, and the 0.5 ns reserve on the A1 paths is not measured.
- Registers of the allocator, admission, replicator and dequeue units are listed under `[[retimed]]`, since sign-off's comparison by name cannot pair or decide them. The equivalence proof and the gate-level runs cover them.

The project's own checks, on the layout of commit ea09569 (the four-state check on the RTL):

| Check | Command | Result |
|---|---|---|
| scan shift through every chain, in the simulator | `make scan` | 16 chains, 13,977 scan flops, pass |
| no control output unknown after reset, four-state | `make xcheck` | pass |
| clock skew and insertion delay at every corner | `make clock-tree` | clk 2.23 ns mean at slow (skew 0.43 ns), axi_clk 0.08 ns after it; reported, the specification sets no limit |
| spare share, mix, reach, clock leaves and chains | `make spares` | pass |
| outline, utilization, keep-outs, pin sides and order, chains, layers | `scripts/check_floorplan.tcl` | pass |

Each was seen to fail on a bad input (`tools/README.rst` and `runs/README.rst` give those runs). The design is one flat level, so flat timing across a hierarchy does not apply.

## Building

The project needs the installed sign-off command `signoff`, the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow platform in `$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools described in `tools/README.rst`, which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make check` | the test command that CI runs: bench, mutants and coverage, the flow from a clean build through routing and the routed repair, stage gates, early sign-off, floorplan check, equivalence of the routed netlist, scan shift, clock-tree and spare checks (about 17 minutes on 8 threads) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the flow stage by stage; a stage reruns only when its inputs' content changes |
| `make views` | hand-off views (GDS, LEF, Liberty by corner, netlist, SPEF, SDC) |
| `make scan`, `clock-tree`, `spares` | the project's own checks of a layout |
| `make model` | the protocol models, outside CI |
| `make xcheck` | the four-state check that no control output is unknown after reset |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off run and the project's own checks, outside CI |

CI runs `.ci/run`, which calls `make check`.
