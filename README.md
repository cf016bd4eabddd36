# Agung-RXL

Agung-RXL is the link receive layer of a memory cube's logic die, in ASAP7 at
1.0625 GHz (`lclk`, 941 ps). It takes eight 16-lane links from their PHYs at
the south edge, descrambles, bit-aligns and deskews each lane, cuts the lane
streams into 128-bit flits, checks each flit header, holds the flits in SRAM
and hands them to the vault switch at the north edge, at two flits per cycle
per link. Each link is the hardened partition `rxl_link` (two
`fakeram7_64x256` SRAMs), placed eight times under the top `agung_rxl`, whose
strip along the north edge holds the error counters, the configuration, the
register port on `rclk` and the token return.

![Routed top agung_rxl after the kit-update ECO, run clean-8](runs/images/agung_rxl_eco_clean8.png)

## Status

**Release 1.1 (commit 7c4bfd3, run clean-3) is still the release: `rxl_link` is signed off, frozen and after the kit-update ECO, and `--release` passes both; `agung_rxl` is not signed off, frozen or ECO, each open only on the port-buffer check, which the command cannot judge at this level (a `tool:` row, with `make check-port-buffers` standing in). Its own checks miss only the partition's starting utilization (52.9% against 52%).**

**Run clean-8 rebuilt both levels from an empty build folder in the workspace on the flow of commit c0b3db8, which meets the starting utilization (51.5%). Every own check passes on its frozen and ECO layouts, `rxl_link-eco` is signed off and `agung_rxl-eco` is open only on the same `tool:` row, but the frozen `rxl_link` fails sign-off on port skew (47.81 ps against 47.05 ps), so the frozen `agung_rxl` fails `levels` as well. Clean-8 is not a release. The flow at the head (commit f32556d) adds the step that fixes that skew on the frozen partition and a unit fix of the flavor swaps' margins; both partition databases passed sign-off with it on copies of clean-8's routed partition (run lanestep-1), and in the workspace, on clean-8's build folder, the head's frozen `rxl_link` is SIGNOFF PASS and its ECO passes every check but `record`, whose change count clean-8 recorded for another flow (run lanestep-2). The top has not been rebuilt on these partition views. The next `make signoff` at the head is the rebuild that can close both levels.**

| level | run clean-8 (flow of c0b3db8) | release 1.1 (run clean-3) |
|---|---|---|
| `rxl_link` | SIGNOFF FAIL: 27 checks pass; `clocks` fails on port skew, lanes 9 to 11 at up to 47.81 ps (`runs/rxl_link/signoff_clean8.txt`) | SIGNOFF PASS; `--release` PASS |
| `agung_rxl` | SIGNOFF FAIL: 27 checks pass, slack among them; `levels` fails on the partition's report; electrical open only on the port-buffer `tool:` row (`runs/agung_rxl/signoff_clean8.txt`) | SIGNOFF OPEN on the `tool:` row; `--release` FAIL on that row |
| `rxl_link-eco` | SIGNOFF PASS: 29 checks pass (`runs/rxl_link/signoff_clean8_eco.txt`) | SIGNOFF PASS; `--release` PASS |
| `agung_rxl-eco` | SIGNOFF OPEN: 29 checks pass; open only on the port-buffer `tool:` row (`runs/agung_rxl/signoff_clean8_eco.txt`) | SIGNOFF OPEN on the `tool:` row; `--release` FAIL on that row |

`--release` was not run on clean-8, since none of its configurations is a
release. The own checks of clean-8 pass, 9 of 9 on the frozen layouts and 5 of
5 on the ECO layouts, and `make check-banned` finds no banned instance
(`runs/agung_rxl/own_checks_clean8.txt`).

Every figure below comes from run clean-8 (`runs/clean8_signoff.txt`):
`make signoff THREADS=8 SIGNOFF_ARGS=--record` in the workspace from an empty
build folder. It started on commit 615580e; commits 8611ab8, 65ed4f9 and
c0b3db8 were made while it built the frozen levels, each before the stage
that reads the changed file. Make had read its rules at the start, so the
partition ECO's timing stage ran without the lane step of c0b3db8, and that
make was stopped in the top ECO's route. A second `make signoff` on commit 0c693e0
(flow equal to c0b3db8) found every stage before the partition ECO's timing
stage up to date by content, rebuilt the two ECOs from there and ran the
sign-offs and the own checks. Release 1.1's figures are in
`runs/clean3_signoff.txt`. CI (`.ci/run`) passed all 8 steps in a fresh clone
with an empty HOME on commit 729eef8 (release 1.1's flow), on commit
1888d07, and on commit f32556d, the head's flow (about 16 minutes at 3 jobs);
the commits after f32556d change only records, documents and the partition ECO's [frozen] exceptions that the flow writes.

## Targets

| target | limit | frozen (clean-8) | ECO (clean-8) |
|---|---|---|---|
| setup at `SS`, every mode, partition | 0 | +1.9 ps | +1.4 ps |
| hold at `FF`, every mode, partition | 0 | +3.2 ps | +2.6 ps |
| setup at `SS`, every mode, top (partition views) | 0 | +4.4 ps | +1.2 ps |
| hold at `FF` and `SS`, every mode, top (partition views) | 0 | +8.1 ps | +8.1 ps |
| flat timing of the whole block, `SS` and `FF`, `func` and `shift`, one corner a session | 0 | setup +4.4 ps, hold +5.2 ps; PHY input hold at `FF` +17.3 ps (DR-9; `runs/agung_rxl/flat_timing_clean8.txt`) | setup +1.2 ps, hold +5.3 ps; PHY input hold at `FF` +14.4 ps (`runs/agung_rxl/flat_timing_clean8_eco.txt`) |
| port skew at `SS`, registers on port paths | at most 47.05 ps from the mean | partition 47.81 ps, a miss (lanes 9 to 11); top 21.27 ps | partition 44.91 ps, top 22.92 ps |
| static IR drop per rail, summed over the levels | at most 3% (1% partition, 2% top) | 1.74% on VDD and 1.85% on VSS | 1.75% on VDD and 1.87% on VSS |
| power at `SS`, throughput workload | none | 30.3 mW a partition, 251.0 mW the block | 30.5 mW a partition, 252.8 mW the block |
| throughput, partition and top benches | 2 and 16 flits per cycle | 2.000 and 16.000; 2.000 after a full buffer | 2.000 and 16.000, and 2.000 after a full buffer, on the ECO netlists (the sign-off's gate-level runs) |
| latency with an empty buffer | at most 12 cycles | 10 (both levels) | 10 (both ECO netlists) |
| SLVT share of cells | at most 32% | 10.9% partition, 18.6% top, 11.6% block | 10.5% partition, 18.8% top, 11.2% block |
| partition starting utilization | 52% | 51.5% on the frozen outline | the same outline and start |
| die area | 13,081 and 132,175 um2 | 13,080.8 and 132,174.9 um2 (frozen outlines) | the same (the ECO keeps both outlines) |
| channels between partitions | at most 12 um | 10.134 um | 10.134 um |
| DRC, LVS | a stock block's classes only | both pass (the top's deck on a sample of its windows) | both pass |
| banned instances | 0 | | 0 in both ECO layouts (`make check-banned`) |
| changed instances | recorded | | partition 841 (245 added, 18 removed, 578 resized, 49 of them also moved; 1,813 nets routed again), top 278 (128 added, 150 resized, 7 of them also moved; 641 nets), block 7,006 (eight partitions and the top); the sign-off's figure is 890 and 285 |

| verification | result |
|---|---|
| benches, partition and top | pass (15 of 15 bench items on the partition, 12 of 12 on the top) |
| random seeds 1 to 150 of the partition bench | 150 of 150 pass (`make check-bench-seeds`, `runs/bench_seeds.rst`); fails as it should on the earlier bench (`make check-bench-seeds-negative`) |
| mutants, partition | 30 of 30 caught, control 19 of 20; the survivor is proved equivalent (`make prove-mutant91`, `runs/rxl_link_signoff.rst`) |
| mutants, top | 29 of 30 caught, control 19 of 20 and 2 proved equivalent by the command; the survivor over all modules is shown equivalent (section Mutant survivor of the top), and the control survivor, the receive buffer's half-word room, is proved unreachable under the link's token rule (`make prove-mutant98`, 5 verdicts as expected in 20 min on commit da89505, and the k-induction and the check without the token rule again after its black boxes were shared; `runs/agung_rxl_signoff.rst`) |
| coverage, partition | lines 99.5%, branches 99.1% |
| coverage, top | lines 100.0%, branches 99.4% |
| reference model | 284 tests pass |
| protocol models | both pass on the read-wins arbitration (link messages 9.4 million states, buffer pipeline 18,544); 13 planted faults caught (`make model`, `make model-fault`) |
| scan shift, both levels | every chain returns the pattern (73 at the top, 8 in the partition; `make check-scan STAGE=final`) |
| four-state reset | no control output is X or Z after reset, both levels (`make check-four-state`) |
| port buffers | each of the 4,256 top ports of `phy_*` and `vs_*` meets only its partition pin, and that pin one buffer inside the partition, in the frozen and the ECO layouts (`make check-port-buffers`, `make check-port-buffers ECO=1`); fails as it should on three spoiled copies (`make check-port-buffers-negative`) |

Sizes: the partition synthesizes to 26,449 cells at `DESKEW_DEPTH` = 6 with
the ABC script that ends after mapping (28,825 with the default script in
release 1.1) and places 32,295 (clean-8), against the planned 27,000 that the
locked limits state. The top synthesizes to about 17,600 cells and places about
23,600 against its estimate of 14,000; the specification's Size section gives
why.

## Using the repository

You need the tools of this machine's image: OpenROAD, Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, and the sign-off command `signoff`,
which is the project's sign-off: only its SIGNOFF PASS counts as signed off.
The protocol models need Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | what CI runs (see below); this is the test command |
| `make test` | the reference model's tests |
| `make model` | the Murphi protocol models (a few minutes, not in CI) |
| `make place-rxl_link`, `make place-agung_rxl` | synthesis, floorplan, scan and placement of a level |
| `make final-rxl_link`, `make final-agung_rxl` | a level through its clock tree, routing, timing ECO, fill and GDS (at the top, a hold repair on the routed database comes first) |
| `make pictures` | pictures of both final layouts in `build/<level>/final.png`, as in `runs/images/` |
| `make views` | the hand-off views of both levels in `build/handoff/` (GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode, pin order of each edge) |
| `make signoff` | both levels, frozen and ECO, from a clean checkout to GDS, `signoff run` on all four configurations (the partitions side by side, then each top alone), then the own checks on the frozen and the ECO layouts and `make check-banned` side by side (about 4 h at 8 threads); `SIGNOFF_ARGS=--record` records the runs, and each run's log is in `build/signoff-logs/` |
| `make kit-update` | the kit update derived from the installed kit into `build/kit_update/` (banned cells, raised capacitance) |
| `make eco-final-rxl_link`, `make eco-final-agung_rxl` | the kit-update ECO of a level on its frozen final database, in `build/<level>_eco/` (`runs/kit_eco.rst`) |
| `make check-banned` | no banned cell in either ECO layout |
| `make eco-frozen-except` | the partition ECO's `[frozen]` exceptions written into `signoff/rxl_link_eco.toml` from the ECO's changed cells |
| `make prove-mutant91` | the equivalence proof of the partition's surviving mutant (a few minutes, not in CI) |
| `make prove-mutant98` | the proof that the top's control survivor cannot be reached under the token rule (20 minutes, not in CI) |
| `make checks STAGE=final` | the project's own checks (scan shift, four-state reset, SLVT share, channels, port buffers, flat timing, summed IR drop, flit rate after a full buffer, random seeds of the partition bench) |
| `make checks ECO=1` | the layout checks (SLVT share, channels, port buffers, flat timing, summed IR drop) on the ECO databases |

`make ci` runs the reference model's tests, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the partition's flow
through global placement with its constraint checks, the floorplan check, and
`signoff run --early` on both levels.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of the partition (`link/`), the top (`top/`) and the wrappers (`common/`) |
| `sim/` | simulation model of the SRAM macro |
| `tb/` | the self-checking testbenches of both levels |
| `model/` | the Python reference model and its tests |
| `formal/murphi/` | the protocol models |
| `formal/mutant91/` | the equivalence proof of the partition's surviving mutant |
| `formal/mutant98/` | the reachability proof of the top's control survivor |
| `constraints/` | SDC per level and mode |
| `flow/` | the OpenROAD and Yosys stages and the OpenDB scripts |
| `scripts/` | the own checks |
| `signoff/` | sign-off configurations, limits and the pending list |
| `doc/` | specification, interface, design review, protocol models |
| `runs/` | run records, report excerpts and pictures |

## Open items

| item | figure | cause |
|---|---|---|
| top port buffers (`agung_rxl:electrical`, `agung_rxl-eco:electrical`) | 4,256 ports | `tool:` the command takes a partition pin as logic; `make check-port-buffers` stands in and passes on the frozen and the ECO layouts; tried again with signoff 1.6d on top-9, top-10, top-11, clean-2, clean-3 (twice), clean-4, clean-6 and clean-8, same result |
| frozen partition port skew, and with it the frozen top's `levels` | 47.81 ps against 47.05 ps (clean-8, lanes 9 to 11) | the clock tree places each lane's early buffer for about 40 ps ahead of the mean on estimated wires, and only the kit-update ECO had a step that moves lanes. The head (commit f32556d) runs the routed lane step in the frozen partition's timing stage too. On copies of clean-8's routed partition the frozen partition (+3.4 ps setup, +3.2 ps hold) and its ECO (+3.8 ps, +2.4 ps) passed every sign-off check but `record` (run lanestep-1), and in the workspace the head's frozen partition is SIGNOFF PASS and its ECO fails only `record` on its change count, 818 against the 890 recorded by clean-8 (run lanestep-2, `runs/rxl_link/signoff_lanestep2.txt`, `runs/rxl_link_utilization.rst`). The top, whose stages from the clock tree on read the partition's views, has not been rebuilt on it: `make signoff` at the head (about 4 h) is the next run |
| flavor swaps' margins | the swaps picked paths at 0 ps, not at the 3 ps and 4 ps margins | `failing_paths` passed its margin to `find_timing_paths` in seconds where that option takes ps (found in run firstload-2); every database up to clean-8 was built so. Fixed at the head; run on the partition (lanestep-1) and, by hand, on clean-8's frozen top's timing stage, which took one more swap and ended at the same +4.4 ps and +8.1 ps; not yet on the top's kit-update ECO |
| partition starting utilization, release 1.1 | 52.9% against 52% (clean-3) | met at 51.5% by the flow since commit 615580e (the partition's ABC script ends after mapping; runs clean-4, clean-6 and clean-8); it closes with the next release that signs off. Holding the capture paths through the partition's global-route repair (firstload-1) keeps the PHY pins' first loads small, which removed the top's slew misses of clean-6 (none in clean-8), and the top ECO's launch-clock step (commits 8611ab8 and 65ed4f9) mended clean-8's `u_link2/cfg_enable`, which the kit update had left 2.3 ps short in firstload-2 |
