# IOWA-MQM

IOWA-MQM is the multicast replication and egress queue manager of a carrier Ethernet access switch with twelve 1GbE and four 10GbE ports. It takes one stored-packet descriptor a cycle from the buffer manager, replicates multicast packets over a 1,024-entry group table, admits or drops each copy against one of eight threshold profiles, links admitted copies into its egress queues, and answers the egress scheduler's dequeue requests in exactly five cycles. A stored packet's handle goes back to the buffer manager once its last copy has left. It is one flat block in IHP SG13G2 at 128 MHz with 18 SRAMs. Revision A0 is the base layout. Revision A1 is a metal-only respin of it with two changes: an event in the cycle of the tail write with a head bypass for the next dequeue, and a sticky copy-count underflow flag. Revision B0, the next all-layer revision, is A1's function laid out afresh in A0's outline and pins with a clock network and register gating planned for power; it is built but not yet signed off (below).

![Floorplan of A0: macros by name, channels, standard cells by RTL unit, spare clusters and pin groups (make pictures, final DEF of run r13's layout; A1 differs only in its wires)](runs/a0_floorplan.png)

The signal routing of the same layout is in [runs/a0_routing.png](runs/a0_routing.png).

The specification is in `doc/`: `interface.rst` (ports, protocols and registers), `plan.rst` (clocks, resets, pipelines, hazards, budgets, floorplan, revision B0), `model.rst` (the protocol models), `design_review.rst` (findings R1 to R23 and B1 to B4) and `integration.rst` (notes for the chip team). Revision A1 is kept as patches and scripts in `eco/`, and B0's own changes as a patch in `b0/` on top of A1's and as layout settings in `flow/b0/`.

## Revision B0 (release 1.1 not made)

B0 is built from commit 8c45318 (run r19; later commits change no source or setting of any level). `make signoff` on a clean checkout of commit 47b00ef (run r20) rebuilt it with the same final DEF checksum and signed off A0, A1 and B0 in one command; the figures below are sign-off's from r20 unless another run is named. It keeps A0's outline, pin shapes and pin order (sign-off's frozen check passes against A0's final DEF) and adds two changes, each measured against a baseline of A1's sources laid out with A0's flow (run r16): a clock spine up each macro channel in place of the tree builder's single-register leaves, and 62 clock gates over the free-running registers that have a load enable in A1's RTL. The SRAM capture registers stay free. The gates that open in reset take each reset synchronizer's last stage, so that no path runs from a reset pin into an enable. The specification's section "Revision B0" gives the plan with each change's estimate and measured gain, and `runs/r16_b0_baseline.rst`, `runs/r18_b0.rst` and `runs/r19_b0.rst` the runs.

![Floorplan of B0: macros by name, channels, standard cells by RTL unit, spare clusters and pin groups (make pictures, final DEF of run r19's layout)](runs/b0_floorplan.png)

| Target | Specification | A0 (r13, r14) | B0 (r20, r19) |
|---|---|---|---|
| Power, typical, bench workload | at most 45.0 mW for B0 | 53.0 mW | 34.9 mW (power configuration, see below) |
| Core clock, slow corner | 7.8125 ns | +0.057 ns setup | +0.010 ns setup |
| Hold, every corner | met | +0.040 ns | +0.089 ns |
| Static IR drop | 3% per rail | 0.26% | 0.09% (power configuration, r19) |
| Clock slew | 150 ps | 94.6 ps | 90.9 ps |
| Throughput | 1.0 and 1.0 a cycle | 1.0 and 1.0 | 1.0 and 1.0 under the A1 rules |
| Outline, pins, pin order | A0's | frozen | frozen check passes |
| Instances | about 105,000 | 113,051 placed | 111,867 placed, 85,309 synthesized |
| Coverage, mutants | the locked bars | 98.9%, 98.2%; 29 of 30, 20 of 20 | 98.9%, 98.2%; 27 of 30, 20 of 20 |
| Spares | about 2%, 200 um reach | 2.06%, 134.8 um | 2.08%, 134.5 um |
| Clock network power (own aim 14 mW) | none | 20.9 mW | 10.2 mW |
| Spread of clk's registers at slow (own aim 0.25 ns) | none | 0.379 ns | 0.501 ns (missed) |

Power splits as clock tree 21.0 to 9.7 mW and registers 20.8 to 13.5 mW from the baseline (53.7 mW) to B0; the spines alone gave 45.1 mW (run r17). `iowa_mqm_b0` ends in SIGNOFF OPEN with 26 checks passed and none failed (run r20, `--record`): DRC, LVS, antenna, crossings, frozen, slack, electrical, rtl, equivalence, gate simulation, coverage and mutants among them. The crossings item of r18 is closed. The three open items are in `signoff/pending`:
- power, ir and goals: until this commit the locked B0 limits named the workload run `test=workload`, which is not a run of B0's bench (its run is `test=workload,a1`), and a separate power configuration gave the figures above. The locked limits now name the run by its plusargs, `+test=workload +a1`; the power configuration and its three pending rows are removed, and B0's main configuration is to give power, IR drop and the goal itself (not yet run at this commit).

B0's hand-off views pass `make check-views` (runs r19 and r20), and the integration notes give its mean register arrival against A0's: clk 0.057 ns earlier at slow, 0.014 ns at typical and 0.003 ns later at fast; axi_clk 0.009 to 0.014 ns earlier. B0's synthesis is proved equal to A1's patched RTL, and its routed netlist to its own sources, for the design with the registers free; register by register (finding B4) the checker gives no answer, because a gate that opens in reset changes a register's data pin while the clear holds it (see the review record). The clock spread aim of 0.25 ns is missed (0.501 ns), with the gated registers' late end and early free logic registers at its ends. A0 and A1 still build with run r13's DEF checksums after B0's changes to the shared flow files, and in r20 sign off as in r13 (A0 SIGNOFF PASS with 28 checks, A1 with 29). Sign-off's DRC with the kit's extra rules passes on B0's GDS as well, with no marker among 862 rules (`make b0-drc-full`, run r21).

Release 1.1 is not made. `make release` ran on r20's builds (run r21, 5,720 s). A0 ended in SIGNOFF PASS with 29 checks and A1 with 30, with r20's figures. B0 ended in SIGNOFF FAIL with 27 checks passed. Its only failures are the power, IR-drop and power-goal items of `signoff/pending`, since a release bar accepts no open item. B0's release bar cannot pass while the locked limits name a workload run that B0's bench does not have. The lock check was not applicable in the clone that ran the bars; `signoff lock` in the project's checkout gives LOCK PASS (8 locked files, none changed).

Weaknesses found on B0 and listed, since the testbench is locked for this revision:
- Sign-off's mutants leave three survivors in B0's draw (27 of 30 against the bar of 26, runs r20 and r21). No test was added for them, and none of the reasons below was checked by a proof.
  - The allocator's `list_busy` without its reset, as on A0. The bench's comment gives the reason: the register loads `popped_here` at every edge, and the clock runs through any legal reset.
  - `test_mode` inverted in the reset synchronizer's `sync_reset_n`. In functional operation this keeps B0's new gates closed in reset. From the RTL: a gated register is still cleared whenever the synchronized reset falls as an event. Sign-off's mutant runs start from all ones, so the synchronizer starts high and falls in every run.
  - `ar_move` stuck at 1 as the load condition of `ad_bytes_base`. From the RTL: the change shows only while a copy is held in AD and AR holds a copy of another queue whose stored byte count differs. No run was looked at for such a case.
- From random start values, the RTL of A1 and B0 fails where the synchronized core reset starts low. This is a simulator effect: it never clears the per-queue registers behind their closed gates. The simulator's two-state trial of the depth run failed from seeds 4 and 9 of 1 to 9 on both RTLs (run r21). It passed from both seeds once `rst_n` was high for the first three edges. The integration notes (Resets) give the rule for a chip's simulation. A0 has the same gates.
- B0's setup slack at sign-off is +0.010 ns, on an enable of a per-queue gate that the flow read 0.023 ns kinder.

## Release 1.0.1

Release 1.0.1 corrects the hand-off of release 1.0 and changes neither layout: A0's and A1's final DEF keep run r13's checksums, and their GDS files equal r13's apart from the stream dates (run r15). It brings standalone SDC files for each mode and corner, a check of the timing models against flat timing, sign-off's DRC with the kit's extra rules on both GDS files, the reference model at the refill stall of finding R23, the floorplan picture above, and the power and clock-tree figures for the next all-layer revision (run r14, and the known limits of the specification). `make release` (sign-off's release bars, nothing open) ends in SIGNOFF PASS for A0 (30 checks) and A1 (31 checks) with the new testbench, on the trees of commits 095d693 and f09710b, and `.ci/run` passed on a clean clone of commit a1ec9b6 and rebuilt both layouts with run r13's checksums (run r15). `make signoff` was not run again as one command for this release: its new steps (views, their check, the release bars) ran one by one on the build of run r13's layouts. Release 1.0.1 is the commit that brings this section, tagged v1.0.1 in the local repository.

Release 1.0 (commit f488f14, local tag v1.0) was signed off by run r13: `make signoff` on a clean checkout of commit 4234422 ended in SIGNOFF PASS for A0 and A1 with every own check passing, and `make release` then ended in SIGNOFF PASS for both.

Figures below are sign-off's from run r13, `make signoff THREADS=8 SIGNOFF_FLAGS=--record` on a clean checkout of commit 4234422 (A0 and A1, one whole sign-off run of each), unless another run is named. A0's layout in r13 is bit for bit that of run r11 (commit 4f06c96). The outline is frozen at a core of 3,419.04 x 1,708.56 um and a die of 3,439.20 x 1,731.24 um.

| Target | Specification | A0 (r13) | A1 (r13) |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | PASS, 28 checks | PASS, 29 checks (frozen among them) |
| Core clock, slow corner, setup uncertainty 0.23 ns | 7.8125 ns | +0.057 ns setup | +0.053 ns setup |
| Hold, uncertainty 50 ps | met at every corner | +0.040 ns | +0.040 ns |
| Throughput | 1 copy enqueued and 1 descriptor dequeued a cycle | 1.0 and 1.0 | 1.0 and 1.0 under the A1 rules |
| Instances | about 105,000 | 113,051 routed without fillers, 87,424 synthesized | the same; no instance added, removed, resized or moved |
| SRAMs | 18 | 18 | 18 |
| Outline | 2:1 rectangle, frozen | die 5,954,081 um2 (the locked goal) | A0's, kept by the frozen check |
| Spare cells | about 2% of cell area, 200 um reach | 2.06% in 113 clusters, farthest cell 134.8 um | 25 gates for the event and head bypass, 29 for the underflow flag (limit 30 each) |
| Static IR drop | 3% per rail | 0.26% VDD (3.09 mV) | 0.26% VDD (3.09 mV) |
| Clock slew | 150 ps | 94.6 ps | 94.6 ps |
| Electrical (slew, load, fanout) | the kit's limits | pass | pass |
| DRC, LVS, antenna | clean | pass; the kit's extra DRC rules too (`make drc-full`, r15) | pass, extra rules too (r15); GDS XOR: no change outside Metal1 to TopMetal2 |
| Port budgets, AXI4-Lite, scan shift | as locked | sdc, constrained, exceptions and electrical pass, a buffer at every port | the same checks pass; A0's pins and budgets (view check) |
| Coverage | 90% lines and branches | 98.9% and 98.2% (release 1.0.1 run too) | 98.9% and 98.3% (release 1.0.1 run too) |
| Mutants | the locked bars | 29 of 30 and 20 of 20 (release 1.0.1 run) | 29 of 30 and 20 of 20 (release 1.0.1 run) |
| Power, typical, bench workload | reported | 53.0 mW | 53.0 mW |
| A1 reserve on the AD decision and DQ head paths | 0.5 ns | 0.928 and 0.974 ns (`make a1-reserve`) | used by A1's gates; A1's own paths meet with 0.283 ns or more in the flow |

Closed: the specification and models, the RTL and testbench, synthesis, floorplan, grid, scan, spares, placement, clock trees, routing, the routed repair and GDS; A0's sign-off (runs r11 and r13); the flow's correlation with sign-off (the routed repair's margins of 0.03 and 0.02 ns come from run r10, where the flow read sign-off's worst 100 endpoints at most 0.026 ns kinder in setup and 0.010 ns in hold on the layouts of run r08 and commit 48bc046; on the final layout it reads at most 0.029 ns kinder in setup at slow and 0.009 ns in hold at fast, run r15); the A1 patches with their bench runs; the two A1 scripts (no cell moved or added, GDS XOR clean, the routed A1 netlist proved equal to the patched RTL), A1's sign-off (run r13), the hand-off views of A0 and A1 with their check, standalone SDC and model comparison (run r15); DRC with the kit's extra rules on both GDS files (run r15); `make signoff` as one command from a clean checkout; CI, which also applies both A1 scripts to its own routed layout.

Open and known weaknesses:
- Nothing of either level's sign-off is open: `signoff/pending` holds only the flow's own placement gate below.
- Placement alone reads -0.048 ns at the slow corner before the clock-tree stage's repair (a stage gate of the flow, listed in `signoff/pending`); the routed layout meets timing.
- The spread of clk's registers is 0.379 ns at slow (r13, `make clock-tree`), against the tree's own 0.15 ns aim. Its late end is the registers behind the per-queue clock gates (0.240 ns among themselves, about 1.0 ns after their gate) and its early end two channel registers, whose branches leave the clock pin eastwards and come back (1.7 times the direct distance). The specification sets no limit, and sign-off's clock check passes. The clock network draws 20.9 of the 53.0 mW. Run r14 splits both, and the specification's known limits list what the next all-layer revision would change.
- The reference model holds the refill stall of finding R23 with the slot order that the depth run declares (as the RTL gives it, which the specification does not fix), and takes every copy of the refill as admitted.
- On the final layout the flow reads setup at most 0.029 ns kinder than sign-off, 1 ps inside the routed repair's 0.03 ns margin (run r15). A later all-layer revision should take the margin from that figure again.
- The views' models are held to flat timing in the timer that writes them. Sign-off's timer reads the hold of a few widely fanned-out inputs up to 38.6 ps less than the models at slow, so there the models are that much pessimistic (run r15).
- Mutant survivors that change no output keep their reasons in `tb/iowa_mqm_tests.svh`: the allocator's `list_busy` without its reset (default draw), and with `--seed 2` bank 0's `pop_here` reading for other banks and `input_data` loaded while idle. The survivors of earlier draws (queue 102's `profile_hit`, bank 3's `read_here`, bank 3's write-queue value bit, queue 82's dequeue hit) now have tests that catch them.
- Not run: DRC's density rules, timing across a hierarchy with the views (no chip has timed the block yet), and a comparison of the views' SPEF with sign-off's since the r08 views. Sign-off's own runs leave the kit's extra DRC rules out at this size, as its release runs do; `make drc-full` runs them (run r15).

The project's own checks (run r13 unless named):

| Check | Command | Result |
|---|---|---|
| scan shift through every chain, in the simulator | `make scan` | A0 and A1 pass: 16 chains, 14,054 scan flops |
| no control output unknown after reset, four-state | `make xcheck` | pass |
| clock skew and insertion delay at every corner | `make clock-tree` | pass; clk 2.44 ns mean at slow, spread 0.379 ns; axi_clk 0.037 ns ahead of it |
| spare share, mix, reach, clock leaves and chains | `make spares` | pass |
| outline, utilization, keep-outs, pin sides and order, chains, layers | `scripts/check_floorplan.tcl` | pass on the final DEF |
| slack of the paths that A1 lengthens | `make a1-reserve` | 0.928 and 0.974 ns, pass |
| hand-off views against the layout and the budgets: LEF size and pins against the DEF, pin order, both netlists, the Liberty ports of each corner, the plan's budgets against the constraints, the slow model's port arcs within their budgets, every connected net in each SPEF with its corner's factor, the GDS top cell; each standalone SDC timed against the project's constraints, every model arc against flat timing, the clock tree paths against the mean arrival | `make check-views` | A0 and A1 pass (run r15): least input margin 0.610 and 0.611 ns, least output margin 1.198 and 1.197 ns; every port's slack equal with either constraints; model within -0.01 to +5.75 ps of flat timing, inside the derived bounds |
| power split and clock spread by branch | `make power-split clock-branches` | sums equal to sign-off's power figures (run r14) |
| sign-off's DRC with the kit's extra rules | `make drc-full` | A0 and A1 pass with no marker, 862 rules each (run r15); B0 too (`make b0-drc-full`, run r21) |
| A1 GDS against A0 | `make a1-xor` | no change outside Metal1 to TopMetal2 |
| whole-design slack after each A1 script | `make a1-layout` | +0.041 ns setup, +0.044 ns hold in the flow |

Each was seen to fail on a bad input (`tools/README.rst` and `runs/README.rst` give those runs, and `eco/README.rst` the A1 faults). The design is one flat level, so flat timing across a hierarchy does not apply inside it.

## Building

The project needs the installed sign-off command `signoff`, the IHP SG13G2 kit in `$PDK_ROOT`, the OpenROAD flow platform in `$FLOW_HOME`, and the synthesis, layout, simulation and equivalence tools described in `tools/README.rst`, which also says which tool runs each step.

| Command | What it does |
|---|---|
| `make check` | the test command that CI runs: bench, mutants and coverage, the flow from a clean build through routing and the routed repair, stage gates, early sign-off, floorplan check, equivalence of the routed netlist, scan shift, clock-tree and spare checks, and both A1 scripts on that layout with the GDS XOR and the A1 equivalence check; then the same for B0 in a folder of its own, with B0's synthesis proved against A1's RTL (2,081 s on 8 threads for commit 8f1e5a3, on a clean clone with an empty HOME, beside B0's DRC run) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `eco`, `final` | the flow stage by stage; a stage reruns only when its inputs' content changes |
| `make views`, `make check-views` | hand-off views (GDS, LEF, Liberty by corner, netlist with and without supplies, SPEF by corner, a standalone SDC for each mode and corner, pin order) and their check; `REVISION_DIR=build/iowa_mqm_a1` for A1 |
| `make drc-full` | sign-off's DRC with the kit's extra rules on a final GDS, outside CI (1 h 3 min for A0 and 1 h 22 min for A1 with 6 threads, run r15); `REVISION_DIR=build/iowa_mqm_a1 REVISION_CONFIG=signoff/iowa_mqm_a1.toml` for A1, `make b0-drc-full` for B0 (1 h 7 min with 8 threads, run r21) |
| `make pictures` | the floorplan and routing pictures of a final DEF |
| `make power-split`, `clock-branches` | the power split and clock branches of a routed layout (`POWER_DIR` a sign-off run's power folder) |
| `make a1-rtl`, `sim-a1`, `bench-a1` | the A1 patches in `eco/` applied to a copy of the sources, and its bench runs |
| `make a1`, `a1-signoff` | the two A1 scripts on the routed A0 layout, the GDS XOR, the equivalence of the A1 netlist with the patched RTL, and A1's sign-off |
| `make a1-reserve` | slack of the paths that A1 lengthens, at sign-off's extraction |
| `make scan`, `clock-tree`, `spares` | the project's own checks of a layout |
| `make model` | the protocol models, outside CI |
| `make xcheck` | the four-state check that no control output is unknown after reset |
| `make b0-final`, `b0-scan`, `b0-clock-tree`, ... | any rule on revision B0 in its own build folder (`b0base-` for the baseline); `make b0-equiv-a1` proves B0's synthesis against A1's patched RTL, `make equiv-words` a netlist against a synthesis of its sources |
| `make path-skew` | the 100 worst setup paths at slow with their clock skew |
| `make signoff` | A0, A1 and B0 from a clean build: GDS, views, A1's scripts, the project's own checks, one whole sign-off run of each, outside CI (`SIGNOFF_FLAGS=--record` to record); 2 h 27 min on 8 threads for all three (run r20, commit 47b00ef; A0 and A1 SIGNOFF PASS, B0 SIGNOFF OPEN on its listed items), needing about 30 GB of free disk |
| `make release` | sign-off's release bars on A0, A1 and B0, on the builds that `make signoff` left; B0's fails while its items in `signoff/pending` are open |

CI runs `.ci/run`, which calls `make check`.
