# IOWA-MQM

IOWA-MQM is the multicast replication and egress queue manager of a carrier Ethernet access switch with twelve 1GbE and four 10GbE ports. It takes one stored-packet descriptor a cycle, replicates multicast packets over a 1,024-entry group table, admits or drops each copy against eight threshold profiles, links admitted copies into its egress queues and answers each dequeue request in exactly five cycles. It is one flat block in IHP SG13G2 at 128 MHz with 18 SRAMs. **A0** is the base layout. **A1** is a metal-only respin of A0 with two changes made from spare cells (an event in the cycle of the tail write with a head bypass, and a sticky copy-count underflow flag). **B0** is A1's function laid out afresh, all layers, in A0's outline and pins, with a clock network and register gating planned for power. Its core reset acts two clk edges later than A0's and A1's, so that its register port takes no transfer while the core is in reset, which A0 and A1 can do one or two cycles after the core has entered reset.

<img src="runs/b0_floorplan.png" width="560" alt="B0's floorplan: macros by name, channels, cells by RTL unit, spare clusters and pin groups">

B0's floorplan (`make pictures`, final DEF of run r23's layout): macros by name, channels, cells by RTL unit, spare clusters and pin groups.

## Targets and results

Figures are sign-off's, with the run that made each (records in `runs/`). Setup is read at slow, hold at the worse of slow and fast.

| Target | Specification | A0 | A1 | B0 |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 28 checks (r23) | PASS, 29 checks (r23) | PASS, 29 checks (r23) |
| Setup at 7.8125 ns | met | +0.057 ns (r23) | +0.053 ns (r23) | +0.058 ns (r23) |
| Hold | met | +0.040 ns (r23) | +0.040 ns (r23) | +0.086 ns (r23) |
| Power, typical, workload run | at most 45.0 mW for B0 | 53.0 mW (r23) | 53.0 mW (r23) | 35.815 mW (r23) |
| Static IR drop | 3% per rail | 0.26% (r23) | 0.26% (r23) | 0.126% (r23) |
| Clock slew | 150 ps | 94.6 ps (r23) | 94.6 ps (r23) | 90.1 ps (r23) |
| Throughput | 1 copy in, 1 descriptor out a cycle | 1.0, 1.0 (r23) | 1.0, 1.0 (r23) | 1.0, 1.0 (r23) |
| Instances | about 105,000 | 113,033 placed (r23) | A0's, none added or moved (r23) | 111,629 placed (r23) |
| Spares | about 2%, 200 um reach | 2.06%, 134.8 um (r23) | 25 and 29 of 30 gates used (r13) | 2.06%, 134.8 um (r23) |
| Outline, pins, pin order | frozen at A0's | die 5,954,081 um2 (r23) | frozen check passes (r23) | frozen check passes (r23) |
| Coverage, lines and branches | 90% | 98.9%, 98.2% (r23) | 98.9%, 98.3% (r23) | 98.2%, 97.6% (r23) |
| Mutants, all and control | the locked bars | 29/30, 20/20 (r23) | 29/30, 20/20 (r23) | 28/30, 20/20 (r23) |
| Clock network power | own aim 14 mW for B0 | 20.9 mW (r23) | 21.0 mW (r23) | 10.78 mW (r23) |
| Spread of clk's registers, slow | own aim 0.25 ns for B0 | 0.379 ns (r23) | A0's layout | 0.388 ns (r23), missed |
| Mean clk register arrival, slow | none | 2.342 ns (r23 views) | 2.343 ns (r23 views) | 2.383 ns (r23 views) |

## Signed off

All three levels are signed off by run r23: `make signoff THREADS=8 SIGNOFF_FLAGS=--record` on a clean checkout of commit e348da9 built A0, A1 and B0 from an empty build folder, passed every own check (bench, `reset_port` on B0's RTL and final netlist, four-state, scan, clock tree, spares, floorplan, A1 reserve, A1 GDS XOR, views and their check on all three, and the four equivalence proofs) and ended in SIGNOFF PASS for each. The final DEF checksums are run r13's for A0 (`344fd748…`) and A1 (`479a59c8…`); B0 was laid out again with its reset change (`f5aa5dc3…`). B0's power, IR drop and power goal come from its own configuration under the locked limits. `runs/signoff.csv` holds the three records.

Release 1.1 (tag v1.1, run r22) holds B0's earlier layout, without the reset change. The release bars (`make release`) have not been run on run r23's build, and no release has been made of it. `doc/release_notes.rst` gives releases 1.0, 1.0.1 and 1.1 and the change since.

## Open and known weaknesses

- `signoff/pending` holds only the flow's own placement gate: placement alone reads -0.048 ns at slow before the clock-tree stage's repair; the routed layouts meet timing.
- A0 and A1 keep finding B5: their register port can take a transfer at the first axi_clk edge after the core has entered reset and answers it with SLVERR. Their layouts are frozen. The `reset_port` run fails on both and is run on B0 alone. Its handshake check is switched on only in that run.
- B0's mutants leave two survivors (28 of 30, bar 26, r23): `list_busy` without its reset (as on A0), and `ar_move` stuck at 1 as `ad_bytes_base`'s load condition. By a reading of the RTL (not proved) the latter is a real difference that shows only while a copy is held in AD and AR holds another queue's copy with a different byte count. No run reaches that case with an effect at an output, and no test has been added for it yet.
- B0's coverage fell to 98.2% of lines and 97.6% of branches (r23). Two slave branches are no longer reached: a write half held when the core enters reset, and a read taken while the core is not running. No run holds a half write or a waiting read across the moment the core enters reset.
- A write taken shortly before the core enters reset can be performed and still be answered SLVERR (seen on A1 and B0 in the `reset_port` run). The interface allows it, and the bench accepts either outcome for such a write.
- From random start values the RTL of A1 fails the depth run where the synchronized core reset starts low (two-state seeds 4 and 9 of 1 to 9, run r21), because the simulator never clears the per-queue registers behind their closed gates. B0's RTL passed from seeds 1 to 33 (r23), but the hazard stands while its four reset registers can all start low. The integration notes (Resets) give the rule for a chip's simulation.
- Finding B4's register-by-register proof of B0 is open; the design-level proof covers every output and macro pin.
- B0's clk spread is 0.388 ns against its own 0.25 ns aim (r23); A0's is 0.379 ns against the tree's 0.15 ns aim. No limit is set, and sign-off's clock check passes. B0's axi_clk mean is 0.106 ns ahead of clk's at slow, where the flow aims at 0.05 ns (r23).
- A0 and A1: the reference model holds finding R23's refill stall with the slot order that the RTL gives; the views' models read some inputs' hold up to 38.6 ps more pessimistically than sign-off (r15); the flow reads setup 0.029 ns kinder than sign-off, 1 ps inside the repair margin (r15).
- Not run: DRC's density rules, timing across a hierarchy with the views, and on B0's r23 layout the worst-path skew list and the power split.

The release notes (`doc/release_notes.rst`) give each release with its commits, runs and tags, B0's changes and figures beside A0's, the longer reasons and the project's own checks.

## Documents

`doc/` holds the specification: `interface.rst` (ports, protocols, registers), `plan.rst` (clocks, resets, pipelines, budgets, floorplan, revision B0), `model.rst` (protocol models), `design_review.rst` (findings with their tests and runs), `integration.rst` (notes for the chip team) and `release_notes.rst`. A1 is kept as patches and scripts in `eco/`, B0's own changes as patches in `b0/` and layout settings in `flow/b0/`.

## Building

The project needs the installed sign-off command `signoff`, the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow platform in `$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their versions and the step that each runs. Link `build/` to a folder with about 30 GB free before `make signoff`.

| Command | What it does |
|---|---|
| `make check` | the test command that CI runs (`.ci/run`): bench, mutants and coverage, the flow through routing and the routed repair, stage gates, early sign-off, floorplan, equivalence, scan, clock-tree and spare checks, both A1 scripts with the GDS XOR and A1's proof, then the same for B0 with `reset_port` and its synthesis proved against A1's RTL with B0's reset change (2,561 s on 8 threads for commit e348da9, on a clean clone with an empty HOME, beside `make signoff`) |
| `make signoff` | A0, A1 and B0 from a clean build: GDS, views, A1's scripts, every own check and one whole sign-off of each (`SIGNOFF_FLAGS=--record` to record); 2 h 28 min on 8 threads (run r23, commit e348da9), needing about 30 GB of free disk |
| `make release` | sign-off's release bars on the three builds that `make signoff` left; 1 h 43 min on 8 threads (run r22) |
| `make synth` ... `make final` | the flow stage by stage (`synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final`); a stage reruns only when its inputs' content changes |
| `make views`, `check-views` | hand-off views (GDS, LEF, Liberty and SPEF by corner, netlists with and without supplies, SDC by mode and corner, pin order) and their check; `REVISION_DIR=build/iowa_mqm_a1` for A1 |
| `make a1`, `a1-rtl`, `sim-a1`, `a1-reserve` | A1's scripts on the routed A0 layout with the XOR and proof, its patched sources and bench runs, the slack that A1's paths keep |
| `make b0-RULE` | any rule on B0 in its own build folder (`b0-final`, `b0-views`, `b0-scan`, ...), `b0-equiv-a1` for B0's synthesis against A1's RTL with B0's reset change, `b0-sim-netlist` for the bench on B0's final netlist, `b0base-RULE` for the baseline |
| `make scan`, `xcheck`, `clock-tree`, `spares`, `equiv` | the project's own checks of a layout |
| `make drc-full`, `b0-drc-full` | sign-off's DRC with the kit's extra rules, outside CI; no marker among 862 rules on A0 and A1 (run r15) and on B0's layout of run r23 (4,846 s); 1 h 3 min to 1 h 22 min a level |
| `make pictures`, `power-split`, `clock-branches`, `path-skew`, `model` | layout pictures, power split, clock branches, the worst paths with their skew, the protocol models |

`tools/README.rst` names the tools, their versions and the make include, scripts and log excerpts that drive them.
