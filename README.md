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

![Routed top agung_rxl, run top-9](runs/images/agung_rxl_final.png)

## Status

**The partition is signed off. The top is not, but its sign-off now fails only on the port-buffer check, which the command cannot judge at this level.**

| level | state | sign-off run | verdict |
|---|---|---|---|
| `rxl_link` | routed, timing ECO, fill, GDS and views | signoff-4 (`runs/rxl_link_signoff.rst`) | SIGNOFF PASS |
| `agung_rxl` | routed on the partition's views, timing ECO, fill and GDS | top-9 (`runs/agung_rxl_signoff.rst`, `runs/agung_rxl/signoff_top9.txt`) | SIGNOFF OPEN: 28 checks pass; open: electrical, the port-buffer `tool:` row |

Run top-9 clears every failure of top-6 except the port-buffer row, which
is a fault of the command (`tool:`) with `make check-port-buffers` standing
in. The top's tree now splits the tree builder's wide nets above the leaves
(a configuration register had stood 104 ps after the mean), and the
registers fixed over the partitions stand in the lowest row with rails, so
taps, grid, LVS, drop, port skew and clock slew pass. Setup is +7.2 ps and
hold +0.01 ps at sign-off. Flat timing of the whole block passes every
interface group and misses hold by 3.0 ps at `FF` on one scan path inside the
strip, where sign-off on the partition views reads no miss.

Not done this time: the kit-update ECO stopped in the partition's
incremental route (`runs/kit_eco.rst`), so neither ECO level has a sign-off,
and the fix for the full-buffer throughput is reviewed and measured on the
benches but not built (branch `read-wins-arbitration`, `signoff/pending`).

The partition's figures come from the flow of commit 22f63c3 (run
signoff-4). Its flow files changed since only where the partition does not
reach them (a setting of the top's ECO, the kit-update ECO). The top's
figures come from the flow of commit ad359a1 (run top-9). Its tree, global
route, timing ECO, fill and GDS were run by the stage scripts directly, not
by make, because the partition's ECO stamp names a script that changed. The
verification figures come from the benches of this commit.
`make signoff` was not run from a clean checkout this time. Of the own
checks on top-9 (`runs/agung_rxl/own_checks_top9.txt`), port buffers, summed
drop, SLVT share, channels and four-state reset pass, flat timing misses,
and the scan shift simulation was stopped unfinished after 7 minutes. CI
(`.ci/run`) passed all 8 steps in a fresh clone with an empty HOME on commit
eb1a954; the commits after it change documents and run records only.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| setup at `SS`, every mode, partition | 0 | +3.7 ps | signoff-4 |
| hold at `FF`, every mode, partition | 0 | +0.6 ps | signoff-4 |
| setup at `SS`, every mode, top (partition views) | 0 | +7.2 ps | top-9 |
| hold at `FF` and `SS`, every mode, top (partition views) | 0 | +0.01 ps | top-9 |
| flat timing of the whole block, `SS` and `FF`, `func` and `shift` | 0 | hold -3.0 ps at `FF` on one scan path in the strip; every interface group passes; PHY inputs +2.7 ps setup, +15.3 ps hold (DR-9) | `make check-flat-timing STAGE=final` on top-9 (`runs/agung_rxl/flat_timing_top9.txt`) |
| static IR drop per rail, summed over the levels | at most 3% (1% partition, 2% top) | partition passes (signoff-4); top 1.50% (9.5 mV); summed 1.71% on VDD and 1.62% on VSS (`make check-ir` on top-9) | signoff-4, top-9 |
| power at `SS`, throughput workload | none | 29.8 mW a partition, 246.7 mW the block | signoff-4, top-9 |
| throughput, partition and top benches | 2 and 16 flits per cycle | 2.000 and 16.000; 1.895 once the receive buffer has filled (a miss; 2.000 with the fix on branch `read-wins-arbitration`) | `signoff run --only bench`, `make check-buffer-throughput` |
| credit loop, pool of 8 credits returned one cycle after each flit | 2 flits per cycle | 2.000 | partition bench `credit_loop` |
| latency with an empty buffer | at most 12 cycles | 10 (both levels, 256 offset pairs) | `signoff run --only bench` |
| SLVT share of cells | at most 32% | 14.4% partition | signoff-4 |
| partition starting utilization | 52% | 52.01% on the frozen outline | floorplan of signoff-4 |
| die area | 13,081 and 132,175 um2 | 13,080.8 and 132,174.9 um2 (frozen outlines) | signoff-4, top-9 |
| channels between partitions | at most 12 um | 10.134 um | frozen floorplan |
| DRC, LVS | a stock block's classes only | both pass (the top's deck on 280 of 1,400 windows) | signoff-4, top-9 |

| verification | result |
|---|---|
| benches, partition and top | pass (15 of 15 bench items on the partition, 11 of 11 on the top) |
| random seeds 1 to 150 of the partition bench | 150 of 150 pass (`make check-bench-seeds`, `runs/bench_seeds.rst`); fails as it should on the earlier bench (`make check-bench-seeds-negative`) |
| mutants, partition | 30 of 30 caught, control 19 of 20; the survivor is shown equivalent (`runs/rxl_link_signoff.rst`, run signoff-4) |
| mutants, top | 29 of 30 caught, control 20 of 20 and 1 proved equivalent; the survivor is shown equivalent (`runs/agung_rxl_signoff.rst`) |
| coverage, partition | lines 99.5%, branches 98.5% |
| coverage, top | lines 99.6%, branches 99.0% |
| reference model | 284 tests pass |
| protocol models | both pass; 11 planted faults caught (`make model`, `make model-fault`), not run again this time |
| port buffers | each of the 4,256 top ports of `phy_*` and `vs_*` meets only its partition pin, and that pin one buffer inside the partition (`make check-port-buffers`); fails as it should on three spoiled copies (`make check-port-buffers-negative`) |

Sizes: the partition synthesizes to 27,997 cells at `DESKEW_DEPTH` = 6 and
routes 30,630 (signoff-4), against the planned 27,000 that the locked limits
now state. The top synthesizes to about 17,600 cells and routes about 23,400
against its estimate of 14,000; the specification's Size section gives why.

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
| `make final-rxl_link`, `make final-agung_rxl` | a level through its clock tree, routing, timing ECO, fill and GDS |
| `make pictures` | pictures of both final layouts in `build/<level>/final.png`, as in `runs/images/` |
| `make views` | the hand-off views of both levels in `build/handoff/` (GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode, pin order of each edge) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then `make checks` (hours) |
| `make kit-update` | the kit update derived from the installed kit into `build/kit_update/` (banned cells, raised capacitance) |
| `make eco-final-rxl_link`, `make eco-final-agung_rxl` | the kit-update ECO of a level on its frozen final database, in `build/<level>_eco/` (`runs/kit_eco.rst`) |
| `make check-banned` | no banned cell in either ECO layout |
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
| `constraints/` | SDC per level and mode |
| `flow/` | the OpenROAD and Yosys stages and the OpenDB scripts |
| `scripts/` | the own checks |
| `signoff/` | sign-off configurations, limits and the pending list |
| `doc/` | specification, interface, design review, protocol models |
| `runs/` | run records, report excerpts and pictures |

## Open items

| item | figure | cause |
|---|---|---|
| top port buffers (`agung_rxl:electrical`) | 4,256 ports | `tool:` the command takes a partition pin as logic; `make check-port-buffers` stands in; tried again with signoff 1.6d on top-9 |
| flat timing | hold -3.0 ps at `FF` (top-9) | a scan path between two lane counters of slice 6; sign-off on the partition views reads +0.01 ps at worst, so the top's hold repair does not see it |
| throughput after a full buffer | 1.895 flits per cycle against 2 | a read blocked by a write to the same bank returns as a gap in arrivals every 19 cycles; the fix is on branch `read-wins-arbitration` (2.000, reviewed, `doc/design_review.rst` rows R4 on that branch), not built: the partition's detailed route stopped on one M5 spacing between the `ret_rrp[7]` and `lclk` pins (`runs/rxl_link_signoff.rst`, signoff-5) |
| kit-update ECO | partition route stopped (DRT-1231, then 494 violations) | a pin that lost its access point beside a split gate; a retry in the same session does not start clean (`runs/kit_eco.rst`); no ECO sign-off at either level |
| release 1.0 | not named | `make signoff` from a clean checkout and `signoff run --release` were not run |
