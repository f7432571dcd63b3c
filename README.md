# IOWA-MQM

IOWA-MQM is the multicast replication and egress queue manager of a carrier Ethernet access switch with twelve 1GbE and four 10GbE ports. It takes one stored-packet descriptor a cycle from the buffer manager, replicates multicast packets over a 1,024-entry group table, admits or drops each copy against one of eight threshold profiles, links admitted copies into its egress queues, and answers the egress scheduler's dequeue requests in exactly five cycles. A stored packet's handle goes back to the buffer manager once its last copy has left. It is one flat block in IHP SG13G2 at 128 MHz with 18 SRAMs. Revision A0 is the base layout, and A1 will be a metal-only respin of it.

![Routed layout, run r11](runs/r11_final.png)

The specification is in `doc/`: `interface.rst` (ports, protocols and registers), `plan.rst` (clocks, resets, pipelines, hazards, budgets, floorplan), `model.rst` (the protocol models), `design_review.rst` (findings R1 to R21) and `integration.rst` (notes for the chip team). Revision A1 is kept as patches and scripts in `eco/`.

## Status

Revision A0 is signed off. Run r11 (layout of commit 4f06c96, `signoff run signoff/iowa_mqm.toml --record`) ends in SIGNOFF PASS with 29 checks passed, no `[[retimed]]` entry and nothing of A0's sign-off in `signoff/pending`. The same commit passed `.ci/run` on a clean clone in 808 s. RTL freeze holds with two changes since, each for a report of its own (`doc/plan.rst`, RTL freeze). The outline is frozen at a core of 3,419.04 x 1,708.56 um and a die of 3,439.20 x 1,731.24 um. Figures below are sign-off's, from run r11, unless another run is named.

| Target | Specification | A0 measured (r11) | A1 |
|---|---|---|---|
| Core clock, slow corner, setup uncertainty 0.23 ns | 7.8125 ns | +0.057 ns setup | -1.480 ns on 2 endpoints at the underflow flag (sign-off run r12) |
| Hold, uncertainty 50 ps | met at every corner | +0.040 ns | met (r12) |
| Throughput | 1 copy enqueued and 1 descriptor dequeued a cycle | 1.0 and 1.0 | bench passes every run under the A1 rules |
| Instances | about 105,000 | 113,051 routed without fillers, 87,424 synthesized | no instance added or moved |
| SRAMs | 18 | 18 | 18 |
| Outline | 2:1 rectangle, frozen | die 5,954,081 um2 (the locked goal) | A0's, kept by `[frozen]` |
| Spare cells | about 2% of cell area, 200 um reach | 2.06% in 113 clusters, farthest cell 134.8 um | 22 gates a change |
| Static IR drop | 3% per rail | 0.26% VDD (3.09 mV), 0.16% VSS | pass (r12) |
| Clock slew | 150 ps | 94.6 ps at typical | pass (r12) |
| DRC, LVS, antenna | clean | pass (the kit's main rules; extra rules and density not run) | pass (r12); GDS XOR: nothing changed outside Metal1 to TopMetal2; frozen check: no cell added, removed, resized or moved |
| Port budgets, AXI4-Lite, scan shift | as locked | sdc, constrained, exceptions and electrical pass, a buffer at every port | A0's pins and budgets (view check) |
| Coverage | 90% lines and branches | 98.9% and 98.2% | 98.9% lines (one run at an earlier base) |
| Mutants | the locked bars | 29 of 30 and 19 of 20 | 29 of 30 and 19 of 20 (default draw) |
| Power | reported | 53.0 mW | pass (r12) |
| A1 reserve on the AD decision and DQ head paths | 0.5 ns | 0.928 and 0.974 ns (`make a1-reserve`) | |

Closed: the specification and models, the RTL and testbench, synthesis, floorplan, grid, scan, spares, placement, clock trees, routing, the routed repair, GDS and A0's whole sign-off; the flow's correlation with sign-off (run r10: the flow reads sign-off's worst 100 endpoints at most 0.013 ns kinder in setup and 0.014 ns in hold on the layout of commit b6f730d); the hand-off views of A0 with their check; the A1 patches with their bench runs; the A1 scripts (22 spare gates for each change, no cell moved or added, GDS XOR clean, the routed A1 netlist proved equal to the patched RTL).

Open, each in `signoff/pending` where sign-off judges it:
- A1 is not signed off. Run r12 (`make a1-signoff` on the layout of commit 4f06c96 with both scripts) ends in SIGNOFF FAIL with 28 checks passed: setup misses by 1.480 ns on 2 endpoints into the underflow flag's spare flop, and 14 slew, load and fanout items fail on the nets that the underflow script routes across the core. `count_read_zero` arrives at about 7.6 ns beside the copy-count columns and the flag's clear comes from the register file at the other end, so no single spare flop sits within reach of both. The A1 reserve report took its underflow estimate against the error flags' required time, which does not show this. Release 1.0 is not made.
- `make signoff` was not run as one command. A0's sign-off (r11), CI and the A1 build, XOR and equivalence were run separately on commit 4f06c96.
- Placement alone reads -0.048 ns at the slow corner before the clock-tree stage's repair (a stage gate of the flow, listed in `signoff/pending`).
- The spread of clk's registers is 0.379 ns at slow, against the tree's own 0.15 ns aim (0.593 ns before the fixes of finding R19); the free branches into the channels go through weak buffers in a zigzag across the channel. The specification sets no limit, and sign-off's clock check passes.
- Mutants: one survivor in each set (allocator `list_busy` without its reset, bank 3's `read_here` stuck at 1), listed with reasons in the testbench; a second draw on A1 left three more in A0 logic that have no new test.
- Not run: DRC's extra rules and density, A1's power and drop, timing across a hierarchy with the views.

The project's own checks (layout of commit 4f06c96 unless named):

| Check | Command | Result |
|---|---|---|
| scan shift through every chain, in the simulator | `make scan` | pass in CI on its own build of the same commit |
| no control output unknown after reset, four-state | `make xcheck` | pass |
| clock skew and insertion delay at every corner | `make clock-tree` | clk 2.44 ns mean at slow, spread 0.379 ns; axi_clk 0.037 ns ahead of it; reported, no limit set |
| spare share, mix, reach, clock leaves and chains | `make spares` | pass |
| outline, utilization, keep-outs, pin sides and order, chains, layers | `scripts/check_floorplan.tcl` | pass in CI |
| slack of the paths that A1 lengthens | `make a1-reserve` | 0.928 and 0.974 ns, pass |
| hand-off views against the layout and the budgets | `make check-views` | pass (least input margin 0.610 ns, least output margin 1.198 ns); A1: pass on its first build |
| A1 GDS against A0 | `make a1-xor` | no change outside Metal1 to TopMetal2 |

Each was seen to fail on a bad input (`tools/README.rst` and `runs/README.rst` give those runs). The design is one flat level, so flat timing across a hierarchy does not apply.

## Building

The project needs the installed sign-off command `signoff`, the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow platform in `$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools described in `tools/README.rst`, which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make check` | the test command that CI runs: bench, mutants and coverage, the flow from a clean build through routing and the routed repair, stage gates, early sign-off, floorplan check, equivalence of the routed netlist, scan shift, clock-tree and spare checks (808 s on 8 threads at commit 4f06c96) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the flow stage by stage; a stage reruns only when its inputs' content changes |
| `make views`, `make check-views` | hand-off views (GDS, LEF, Liberty by corner, netlist with and without supplies, SPEF by corner, SDC, pin order) and their check; `REVISION_DIR=build/iowa_mqm_a1` for A1 |
| `make a1-rtl`, `sim-a1`, `bench-a1` | the A1 patches in `eco/` applied to a copy of the sources, and its bench runs |
| `make a1`, `a1-signoff` | the two A1 scripts on the routed A0 layout, the GDS XOR, the equivalence of the A1 netlist with the patched RTL, and A1's sign-off |
| `make a1-reserve` | slack of the paths that A1 lengthens, at sign-off's extraction |
| `make scan`, `clock-tree`, `spares` | the project's own checks of a layout |
| `make model` | the protocol models, outside CI |
| `make xcheck` | the four-state check that no control output is unknown after reset |
| `make signoff` | A0 and A1 from a clean build: GDS, views, the project's own checks and one whole sign-off run of each, outside CI (`SIGNOFF_FLAGS=--record` to record) |

CI runs `.ci/run`, which calls `make check`.
