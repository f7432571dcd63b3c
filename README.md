# IOWA-MQM

IOWA-MQM is the multicast replication and egress queue manager of a carrier Ethernet access switch with twelve 1GbE and four 10GbE ports. It takes one stored-packet descriptor a cycle, replicates multicast packets over a 1,024-entry group table, admits or drops each copy against eight threshold profiles, links admitted copies into its egress queues and answers each dequeue request in exactly five cycles. It is one flat block in IHP SG13G2 at 128 MHz with 18 SRAMs. **A0** is the base layout. **A1** is a metal-only respin of A0 with two changes made from spare cells (an event in the cycle of the tail write with a head bypass, and a sticky copy-count underflow flag). **B0** is A1's function laid out afresh, all layers, in A0's outline and pins, with a clock network and register gating planned for power.

<img src="runs/b0_floorplan.png" width="560" alt="B0's floorplan: macros by name, channels, cells by RTL unit, spare clusters and pin groups">

B0's floorplan (`make pictures`, final DEF of run r19's layout, kept in r22): macros by name, channels, cells by RTL unit, spare clusters and pin groups.

## Targets and results

Figures are sign-off's, with the run that made each (records in `runs/`). Setup is read at slow, hold at the worse of slow and fast.

| Target | Specification | A0 | A1 | B0 |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 28 checks (r22) | PASS, 29 checks (r22) | PASS, 29 checks (r22) |
| Setup at 7.8125 ns | met | +0.057 ns (r22) | +0.053 ns (r22) | +0.010 ns (r22) |
| Hold | met | +0.040 ns (r22) | +0.040 ns (r22) | +0.089 ns (r22) |
| Power, typical, workload run | at most 45.0 mW for B0 | 53.0 mW (r22) | 53.0 mW (r22) | 34.867 mW (r22) |
| Static IR drop | 3% per rail | 0.26% (r22) | 0.26% (r22) | 0.092% (r22) |
| Clock slew | 150 ps | 94.6 ps (r22) | 94.6 ps (r22) | 90.9 ps (r22) |
| Throughput | 1 copy in, 1 descriptor out a cycle | 1.0, 1.0 (r22) | 1.0, 1.0 (r22) | 1.0, 1.0 (r22) |
| Instances | about 105,000 | 113,051 placed (r13) | A0's, none added or moved (r22) | 111,867 placed (r19) |
| Spares | about 2%, 200 um reach | 2.06%, 134.8 um (r13) | 25 and 29 of 30 gates used (r13) | 2.08%, 134.5 um (r19) |
| Outline, pins, pin order | frozen at A0's | die 5,954,081 um2 (r22) | frozen check passes (r22) | frozen check passes (r22) |
| Coverage, lines and branches | 90% | 98.9%, 98.2% (r22) | 98.9%, 98.3% (r22) | 98.9%, 98.2% (r22) |
| Mutants, all and control | the locked bars | 29/30, 20/20 (r22) | 29/30, 20/20 (r22) | 27/30, 20/20 (r22) |
| Clock network power | own aim 14 mW for B0 | 20.9 mW (r22) | 21.0 mW (r22) | 10.19 mW (r22) |
| Spread of clk's registers, slow | own aim 0.25 ns for B0 | 0.379 ns (r22) | A0's layout | 0.501 ns (r22), missed |
| Mean clk register arrival, slow | none | 2.342 ns (r22 views) | 2.343 ns (r22 views) | 2.285 ns (r22 views) |

## Signed off

All three levels are signed off by run r22: `make signoff THREADS=8 SIGNOFF_FLAGS=--record` on a clean checkout of commit 300f715 built A0, A1 and B0 from an empty build folder, passed every own check (bench, four-state, scan, clock tree, spares, floorplan, A1 reserve, A1 GDS XOR, views and their check on all three, and the four equivalence proofs) and ended in SIGNOFF PASS for each. The final DEF checksums are run r13's for A0 (`344fd748…`) and A1 (`479a59c8…`) and run r19's for B0 (`b89a4bef…`). B0's power, IR drop and power goal come from its own configuration under the locked limits. `runs/signoff.csv` holds the three records. `make release` then ran sign-off's release bars on that build (run r22, 6,182 s): SIGNOFF PASS with nothing open for A0 (29 checks), A1 (30) and B0 (30). This is release 1.1, tagged v1.1; `doc/release_notes.rst` gives releases 1.0 and 1.0.1 (tags v1.0 and v1.0.1) as well.

## Open and known weaknesses

- `signoff/pending` holds only the flow's own placement gate: placement alone reads -0.048 ns at slow before the clock-tree stage's repair; the routed layouts meet timing.
- B0's mutants leave three survivors (27 of 30, bar 26): `list_busy` without its reset (as on A0), `test_mode` inverted in the reset synchronizer's `sync_reset_n`, and `ar_move` stuck at 1 as `ad_bytes_base`'s load condition. By a reading of the RTL (not proved) the last is a real difference that shows only while a copy is held in AD and AR holds another queue's copy with a different byte count; no run reaches that case with an effect at an output. No test was added: the bench is locked for this release.
- From random start values the RTL of A1 and B0 fails the depth run where the synchronized core reset starts low (two-state seeds 4 and 9 of 1 to 9, run r21): the simulator never clears the per-queue registers behind their closed gates. The integration notes (Resets) give the rule for a chip's simulation.
- Finding B4's register-by-register proof of B0 is open; the design-level proof covers every output and macro pin.
- B0's worst setup path is +0.010 ns, on a per-queue gate enable that the flow reads 0.023 ns kinder (r19), inside the routed repair's 0.03 ns margin.
- B0's clk spread is 0.501 ns against its own 0.25 ns aim; A0's is 0.379 ns against the tree's 0.15 ns aim. No limit is set, and sign-off's clock check passes.
- A0 and A1: the reference model holds finding R23's refill stall with the slot order that the RTL gives; the views' models read some inputs' hold up to 38.6 ps more pessimistically than sign-off (r15); the flow reads setup 0.029 ns kinder than sign-off, 1 ps inside the repair margin (r15).
- Not run: DRC's density rules, and timing across a hierarchy with the views.

The release notes (`doc/release_notes.rst`) give each release with its commits, runs and tags, B0's changes and figures beside A0's, the longer reasons and the project's own checks.

## Documents

`doc/` holds the specification: `interface.rst` (ports, protocols, registers), `plan.rst` (clocks, resets, pipelines, budgets, floorplan, revision B0), `model.rst` (protocol models), `design_review.rst` (findings with their tests and runs), `integration.rst` (notes for the chip team) and `release_notes.rst`. A1 is kept as patches and scripts in `eco/`, B0's own changes as patches in `b0/` and layout settings in `flow/b0/`.

## Building

The project needs the installed sign-off command `signoff`, the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow platform in `$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools that `tools/README.rst` lists with their versions and the step that each runs. Link `build/` to a folder with about 30 GB free before `make signoff`.

| Command | What it does |
|---|---|
| `make check` | the test command that CI runs (`.ci/run`): bench, mutants and coverage, the flow through routing and the routed repair, stage gates, early sign-off, floorplan, equivalence, scan, clock-tree and spare checks, both A1 scripts with the GDS XOR and A1's proof, then the same for B0 with its synthesis proved against A1's RTL (2,450 s on 8 threads for commit 300f715, on a clean clone with an empty HOME, beside `make signoff`) |
| `make signoff` | A0, A1 and B0 from a clean build: GDS, views, A1's scripts, every own check and one whole sign-off of each (`SIGNOFF_FLAGS=--record` to record); 2 h 21 min on 8 threads (run r22, commit 300f715), needing about 30 GB of free disk |
| `make release` | sign-off's release bars on the three builds that `make signoff` left; 1 h 43 min on 8 threads (run r22) |
| `make synth` ... `make final` | the flow stage by stage (`synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final`); a stage reruns only when its inputs' content changes |
| `make views`, `check-views` | hand-off views (GDS, LEF, Liberty and SPEF by corner, netlists with and without supplies, SDC by mode and corner, pin order) and their check; `REVISION_DIR=build/iowa_mqm_a1` for A1 |
| `make a1`, `a1-rtl`, `sim-a1`, `a1-reserve` | A1's scripts on the routed A0 layout with the XOR and proof, its patched sources and bench runs, the slack that A1's paths keep |
| `make b0-RULE` | any rule on B0 in its own build folder (`b0-final`, `b0-views`, `b0-scan`, ...), `b0-equiv-a1` for B0's synthesis against A1's RTL, `b0base-RULE` for the baseline |
| `make scan`, `xcheck`, `clock-tree`, `spares`, `equiv` | the project's own checks of a layout |
| `make drc-full`, `b0-drc-full` | sign-off's DRC with the kit's extra rules, outside CI (1 h 3 min to 1 h 22 min a level, runs r15 and r21) |
| `make pictures`, `power-split`, `clock-branches`, `path-skew`, `model` | layout pictures, power split, clock branches, the worst paths with their skew, the protocol models |

`tools/README.rst` names the tools, their versions and the make include, scripts and log excerpts that drive them.
