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

![Routed top agung_rxl after the kit-update ECO, run clean-2](runs/images/agung_rxl_eco_final.png)

## Status

**Release 1.0 is commit 966780f. The partition `rxl_link` is signed off. The top `agung_rxl` is not: its sign-off is open only on the port-buffer check, which the command cannot judge at this level. Neither kit-update ECO level is signed off: the partition's ECO is open on port skew, 0.13 ps over its limit, and the top's ECO is open on the port-buffer check and on the partition's ECO below it. `signoff run --release` passes only `rxl_link`.**

| level | state | sign-off run | verdict |
|---|---|---|---|
| `rxl_link` | routed, timing ECO, fill, GDS and views | clean-2 (`runs/clean_signoff.txt`, `runs/rxl_link/signoff_clean2.txt`) | SIGNOFF PASS |
| `agung_rxl` | routed on the partition's views, hold repair on the routed database, timing ECO, fill and GDS | clean-2 (`runs/agung_rxl/signoff_clean2.txt`) | SIGNOFF OPEN: 28 checks pass; open: electrical, the port-buffer `tool:` row |
| `rxl_link-eco` | kit update by ECO on the frozen partition | clean-2 (`runs/kit_eco.rst`, `runs/rxl_link/signoff_clean2_eco.txt`) | SIGNOFF OPEN: 27 checks pass; open: clocks, port skew 47.18 ps against 47.05 |
| `agung_rxl-eco` | kit update by ECO on the frozen top, with the partition ECO's views and a setup and hold repair on the routed database | clean-2 (`runs/agung_rxl/signoff_clean2_eco.txt`) | SIGNOFF OPEN: 27 checks pass; open: electrical (the port-buffer `tool:` row) and levels (the partition's ECO is open) |

Every figure below comes from run clean-2, a `make signoff` at 8 threads in a
fresh clone with an empty build folder, started on commit a1b11ca. The clone
took the later commits of the flow before the stages that they change ran,
up to commit 966780f, and `runs/clean_signoff.txt` lists each stage with its
time, each verdict and the commit it ran on. The commits after 966780f add
records and documents, let mutant 98's proof share mutant 91's black boxes,
and lower the partition ECO's lane-step hold margin to 0.5 ps (see Open
items), with which neither ECO level has been rebuilt from a clean checkout. CI (`.ci/run`) passed all 8 steps in a fresh clone with an empty HOME
on commit 86af3e6; the commits after it change the pending list, records,
documents and the proof files, which CI does not run.

## Targets

| target | limit | frozen (clean-2) | ECO (clean-2) |
|---|---|---|---|
| setup at `SS`, every mode, partition | 0 | +7.2 ps | +1.7 ps |
| hold at `FF`, every mode, partition | 0 | +3.2 ps | +0.5 ps |
| setup at `SS`, every mode, top (partition views) | 0 | +3.5 ps | +2.7 ps |
| hold at `FF` and `SS`, every mode, top (partition views) | 0 | +5.4 ps | +7.9 ps |
| flat timing of the whole block, `SS` and `FF`, `func` and `shift`, one corner a session | 0 | setup +5.4 ps, hold +5.4 ps; PHY input hold at `FF` +14.0 ps (DR-9; `runs/agung_rxl/flat_timing_clean2.txt`) | setup +3.5 ps, hold +5.7 ps; PHY input hold at `FF` +11.3 ps (`runs/agung_rxl/flat_timing_clean2_eco.txt`) |
| port skew at `SS`, registers on port paths | at most 47.05 ps from the mean | passes at both levels | partition 47.18 ps (a miss, open); top passes |
| static IR drop per rail, summed over the levels | at most 3% (1% partition, 2% top) | 1.73% on VDD and 1.87% on VSS | 1.75% on VDD and 1.89% on VSS |
| power at `SS`, throughput workload | none | 30.2 mW a partition, 250.2 mW the block | 30.5 mW a partition, 252.2 mW the block |
| throughput, partition and top benches | 2 and 16 flits per cycle | 2.000 and 16.000; 2.000 after a full buffer | 2.000 and 16.000, and 2.000 after a full buffer, on the ECO netlists (the sign-off's gate-level runs) |
| latency with an empty buffer | at most 12 cycles | 10 (both levels) | 10 (both ECO netlists) |
| SLVT share of cells | at most 32% | 16.4% partition, 18.2% top, 16.6% block | 16.1% partition, 18.4% top, 16.3% block |
| partition starting utilization | 52% | 52.9% on the frozen outline (a miss: the read-wins arbitration adds 112 um2 of cells) | the same outline and start |
| die area | 13,081 and 132,175 um2 | 13,080.8 and 132,174.9 um2 (frozen outlines) | the same (the ECO keeps both outlines) |
| channels between partitions | at most 12 um | 10.134 um | 10.134 um |
| DRC, LVS | a stock block's classes only | both pass (the top's deck on a sample of its windows) | both pass |
| banned instances | 0 | | 0 in both ECO layouts (`make check-banned`) |
| changed instances | recorded | | partition 792 (245 added, 4 removed, 543 resized, 97 moved; 1,900 nets routed again), top 290 (140 added, 150 resized, 9 moved; 676 nets), block 6,626 (eight partitions and the top) |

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
| port buffers | each of the 4,256 top ports of `phy_*` and `vs_*` meets only its partition pin, and that pin one buffer inside the partition (`make check-port-buffers`, frozen layouts); fails as it should on three spoiled copies (`make check-port-buffers-negative`) |

Sizes: the partition synthesizes to 28,825 cells at `DESKEW_DEPTH` = 6 and
places about 32,900 (signoff-10), against the planned 27,000 that the locked
limits state. The top synthesizes to about 17,600 cells and places about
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
| `make signoff` | both levels, frozen and ECO, from a clean checkout to GDS, `signoff run` on all four configurations, then the own checks on the frozen and the ECO layouts and `make check-banned` (hours); `SIGNOFF_ARGS=--record` records the runs |
| `make kit-update` | the kit update derived from the installed kit into `build/kit_update/` (banned cells, raised capacitance) |
| `make eco-final-rxl_link`, `make eco-final-agung_rxl` | the kit-update ECO of a level on its frozen final database, in `build/<level>_eco/` (`runs/kit_eco.rst`) |
| `make check-banned` | no banned cell in either ECO layout |
| `make eco-frozen-except` | the partition ECO's `[frozen]` exceptions written into `signoff/rxl_link_eco.toml` from the ECO's changed cells |
| `make prove-mutant91` | the equivalence proof of the partition's surviving mutant (a few minutes, not in CI) |
| `make prove-mutant98` | the proof that the top's control survivor cannot be reached under the token rule (20 minutes, not in CI) |
| `make checks STAGE=final` | the project's own checks (scan shift, four-state reset, SLVT share, channels, port buffers, flat timing, summed IR drop, flit rate after a full buffer, random seeds of the partition bench) |
| `make checks ECO=1` | the layout checks (SLVT share, channels, flat timing, summed IR drop) on the ECO databases |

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
| top port buffers (`agung_rxl:electrical`, `agung_rxl-eco:electrical`) | 4,256 ports | `tool:` the command takes a partition pin as logic; `make check-port-buffers` stands in and passes on the frozen layouts, and was not run on the ECO layout; tried again with signoff 1.6d on top-9, top-10, top-11 and clean-2 |
| partition ECO port skew (`rxl_link-eco:clocks`) | 47.18 ps against 47.05 on lane 1, 4 of 1,104 port registers over (clean-2); 47.42, 48.0 and 47.33 ps in kit-eco-5, kit-eco-8 and kit-eco-9 | the kit update bans the SLVT `SDFHx1` that 174 of the 256 PHY capture flops took, which leaves lanes 0, 1 and 3 under 3 ps of setup and 1 to 2 ps of hold at the frozen lane skew; the ECO's lane step kept 1 ps of hold, and a later lane clock would have taken it below. With 0.5 ps (in the flow since the commit after the release record) a scratch run passed port skew at 45.94 ps with hold +0.5 ps (kit-eco-10, `runs/kit_eco.rst`); both ECO levels are still to be rebuilt and signed off with it |
| top ECO level check (`agung_rxl-eco:levels`) | open | the partition's ECO sign-off is open, not passed |
| partition starting utilization | 52.9% against 52% | the read-wins arbitration adds 112 um2 of cells on the outline frozen at RTL freeze; `make check-channels` fails on it at both databases, and CI's floorplan check reports it as open from `scripts/listed_misses` and fails if it passes while listed |
