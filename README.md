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

![Routed top agung_rxl, run top-11](runs/images/agung_rxl_final.png)

## Status

**The partition is signed off. The top is not: its sign-off fails only on the port-buffer check, which the command cannot judge at this level, and flat timing of the whole block misses hold by 1.3 ps on one path. The kit-update ECO is not signed off at either level, and release 1.0 is not named.**

| level | state | sign-off run | verdict |
|---|---|---|---|
| `rxl_link` | routed, timing ECO, fill, GDS and views | signoff-10 (`runs/rxl_link_signoff.rst`, `runs/rxl_link/signoff_run10.txt`) | SIGNOFF PASS |
| `agung_rxl` | routed on the partition's views, hold repair on the routed database, timing ECO, fill and GDS | top-11 (`runs/agung_rxl_signoff.rst`, `runs/agung_rxl/signoff_top11.txt`) | SIGNOFF OPEN: 28 checks pass; open: electrical, the port-buffer `tool:` row |
| `rxl_link-eco` | kit update by ECO on signoff-10 | kit-eco-5 (`runs/kit_eco.rst`, `runs/rxl_link/signoff_kit_eco5.txt`) | SIGNOFF FAIL: 28 checks pass; port skew 47.4 ps against 47.05 |
| `agung_rxl-eco` | kit update by ECO on top-11, with kit-eco-5's partition views | kit-eco-6 (`runs/kit_eco.rst`, `runs/agung_rxl/signoff_kit_eco6.txt`) | SIGNOFF FAIL: setup -44.1 ps on 43 strip paths |

The receive buffer's read-wins arbitration is on main, so the buffer keeps
2.000 flits per cycle after it has filled (`make check-buffer-throughput`,
and the top bench's `full_buffer` test). Its partition signs off after four
causes were fixed in the flow: hold cells that drove SRAM write data over
the slew limit once routed, port budgets that the flow counted from another
reference register than sign-off (3.3 ps of setup on the PHY inputs), PHY
capture flops of the slower flavor, and ECO margins that acted as 0 because
the scripts scaled ps slacks as seconds.

The partition's figures come from the flow and sign-off of commit 163ec20
(run signoff-10). The top's figures come from run top-11, built by the flow
of commit 7f02e21 from its placement, its sign-off on that commit and its
own checks on commit 7f02e21's files. The ECO figures come from runs
kit-eco-5 and kit-eco-6, built by the ECO flow of commit 8649de3; the later
commits change only the capture-lane step, which changed no lane there.
`make signoff` was not run from a clean checkout. CI (`.ci/run`) passed all 8
steps in a fresh clone with an empty HOME on commit 53056a0; the floorplan
step reports the partition's starting utilization as a listed miss. The
commits after it change documents and records only.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| setup at `SS`, every mode, partition | 0 | +7.2 ps | signoff-10 |
| hold at `FF`, every mode, partition | 0 | +3.2 ps | signoff-10 |
| setup at `SS`, every mode, top (partition views) | 0 | +2.5 ps | top-11 |
| hold at `FF` and `SS`, every mode, top (partition views) | 0 | +1.1 ps | top-11 |
| flat timing of the whole block, `SS` and `FF`, `func` and `shift` | 0 | setup passes (`lclk` +2.5 ps, PHY inputs +13.4 ps); hold misses by 1.3 ps at `FF` in both modes on one path from `u_link6` into the strip (a miss); PHY input hold +17.1 ps (DR-9) | `make check-flat-timing STAGE=final` on top-11 (`runs/agung_rxl/own_checks_top11.txt`) |
| static IR drop per rail, summed over the levels | at most 3% (1% partition, 2% top) | partition 0.21% and 0.46%; top 1.53% and 1.41%; summed 1.73% on VDD and 1.87% on VSS (`make check-ir`) | signoff-10, top-11 |
| power at `SS`, throughput workload | none | 30.2 mW a partition, 250.2 mW the block | signoff-10, top-11 |
| throughput, partition and top benches | 2 and 16 flits per cycle | 2.000 and 16.000; 2.000 after a full buffer | `signoff run --only bench`, `make check-buffer-throughput` |
| credit loop, pool of 8 credits returned one cycle after each flit | 2 flits per cycle | 2.000 | partition bench `credit_loop` |
| latency with an empty buffer | at most 12 cycles | 10 (both levels) | `signoff run --only bench` |
| SLVT share of cells | at most 32% | 16.4% partition, 18.3% top, 16.6% block (`make check-slvt`) | signoff-10, top-11 |
| partition starting utilization | 52% | 52.9% on the frozen outline (a miss: the read-wins arbitration adds 112 um2 of cells) | `make check-channels` on signoff-10 |
| die area | 13,081 and 132,175 um2 | 13,080.8 and 132,174.9 um2 (frozen outlines) | signoff-10, top-11 |
| channels between partitions | at most 12 um | 10.134 um | frozen floorplan |
| DRC, LVS | a stock block's classes only | both pass (the top's deck on a sample of its windows) | signoff-10, top-11 |
| kit-update ECO, banned instances | 0 | 0 in both ECO layouts (`check_banned: PASS`, kit-eco-5 and kit-eco-6) | `make check-banned` |
| kit-update ECO, changed instances | recorded | partition 755 (245 added, 4 removed, 506 resized, 97 moved; 1,901 nets routed again), top 406 (108 added, 298 resized, 10 moved; 648 nets), block 6,446 (eight partitions and the top) | kit-eco-5, kit-eco-6 (`flow/eco_changes.py`) |

| verification | result |
|---|---|
| benches, partition and top | pass (15 of 15 bench items on the partition, 12 of 12 on the top) |
| random seeds 1 to 150 of the partition bench | 150 of 150 pass (`make check-bench-seeds`, `runs/bench_seeds.rst`); fails as it should on the earlier bench (`make check-bench-seeds-negative`) |
| mutants, partition | 30 of 30 caught, control 19 of 20; the survivor is proved equivalent (`make prove-mutant91`, `runs/rxl_link_signoff.rst`, run signoff-10) |
| mutants, top | 29 of 30 caught, control 19 of 20 and 2 proved equivalent by the command; the survivor over all modules is shown equivalent (section Mutant survivor of the top), and the control survivor (the receive buffer's half-word room) is proved unreachable under the link's token rule on a scratch copy, not kept in the repository (`runs/agung_rxl_signoff.rst`, run top-11) |
| coverage, partition | lines 99.5%, branches 99.1% |
| coverage, top | lines 100.0%, branches 99.4% |
| reference model | 284 tests pass |
| protocol models | both pass on the read-wins arbitration (link messages 9.4 million states, buffer pipeline 18,544); 13 planted faults caught (`make model`, `make model-fault`, run on this commit's models) |
| scan shift, both levels | every chain returns the pattern (73 at the top, 8 in the partition; `make check-scan STAGE=final`) |
| four-state reset | no control output is X or Z after reset, both levels (`make check-four-state`) |
| port buffers | each of the 4,256 top ports of `phy_*` and `vs_*` meets only its partition pin, and that pin one buffer inside the partition (`make check-port-buffers`); fails as it should on three spoiled copies (`make check-port-buffers-negative`) |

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
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then `make checks` (hours) |
| `make kit-update` | the kit update derived from the installed kit into `build/kit_update/` (banned cells, raised capacitance) |
| `make eco-final-rxl_link`, `make eco-final-agung_rxl` | the kit-update ECO of a level on its frozen final database, in `build/<level>_eco/` (`runs/kit_eco.rst`) |
| `make check-banned` | no banned cell in either ECO layout |
| `make eco-frozen-except` | the partition ECO's `[frozen]` exceptions written into `signoff/rxl_link_eco.toml` from the ECO's changed cells |
| `make prove-mutant91` | the equivalence proof of the partition's surviving mutant (a few minutes, not in CI) |
| `make checks STAGE=final` | the project's own checks (scan shift, four-state reset, SLVT share, channels, port buffers, flat timing, summed IR drop, flit rate after a full buffer, random seeds of the partition bench) |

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
| `constraints/` | SDC per level and mode |
| `flow/` | the OpenROAD and Yosys stages and the OpenDB scripts |
| `scripts/` | the own checks |
| `signoff/` | sign-off configurations, limits and the pending list |
| `doc/` | specification, interface, design review, protocol models |
| `runs/` | run records, report excerpts and pictures |

## Open items

| item | figure | cause |
|---|---|---|
| top port buffers (`agung_rxl:electrical`) | 4,256 ports | `tool:` the command takes a partition pin as logic; `make check-port-buffers` stands in and passes; tried again with signoff 1.6d on top-9, top-10 and top-11 |
| flat timing, hold at `FF` | -1.3 ps, one path from `u_link6` into the strip, `func` and `shift` | flat timing reads the partition's launch 19 ps earlier than its fast view does; sign-off with the view reads +5.5 ps (`runs/agung_rxl_signoff.rst`, run top-11) |
| partition starting utilization | 52.9% against 52% | the read-wins arbitration adds 112 um2 of cells on the outline frozen at RTL freeze; CI's floorplan check reports it as open from `scripts/listed_misses`, and fails if it passes while listed |
| kit-update ECO, partition | port skew 47.4 ps against 47.05 (kit-eco-5); slack passes | the raised capacitance delays the tree's mean more than the short capture-lane branches, and the frozen layout leaves 1.6 ps of headroom (`runs/kit_eco.rst`) |
| kit-update ECO, top | setup -44.1 ps on 43 strip paths (kit-eco-6); the port-buffer `tool:` row as at the frozen top | the strip's long cross-slice paths, launched by banned SLVT scan flops that now take the next drive (61.5 ps from clock to output at `SS` on the worst path) and carrying the raised capacitance on their long wires; the repair before the route estimated +7.4 ps, the route read -49.6 ps, and the flavor swaps after it stop at -44 ps; a setup repair on the routed database, as the frozen top has for hold, is the next step (`runs/kit_eco.rst`) |
| release 1.0 | not named | `make signoff` from a clean checkout, the ECO sign-offs and `signoff run --release` were not run to a pass |
