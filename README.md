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

![Routed top agung_rxl, run top-10](runs/images/agung_rxl_final.png)

## Status

**The partition is signed off. The top is not: its sign-off fails only on the port-buffer check, which the command cannot judge at this level, and flat timing of the whole block now passes.**

| level | state | sign-off run | verdict |
|---|---|---|---|
| `rxl_link` | routed, timing ECO, fill, GDS and views | signoff-4 (`runs/rxl_link_signoff.rst`), run again on this commit | SIGNOFF PASS |
| `agung_rxl` | routed on the partition's views, hold repair on the routed database, timing ECO, fill and GDS | top-10 (`runs/agung_rxl_signoff.rst`, `runs/agung_rxl/signoff_top10.txt`) | SIGNOFF OPEN: 28 checks pass; open: electrical, the port-buffer `tool:` row |

Run top-10 takes top-9's routed database through the top's new hold stage,
which repairs hold on the routed database with its extracted parasitics and
routes the new cells' nets again (`flow/top_hold.tcl`). From the global
route's estimate to the routed extraction, hold on the strip's scan paths
had fallen by up to 37 ps, which the flavor swaps after routing could not
win back. Hold at sign-off rose from +0.01 ps to +7.4 ps, setup is +5.3 ps,
and flat timing passes in both modes (hold +3.1 ps at `FF`, where top-9 read
-3.0 ps).

Not done: the receive buffer's fix for the full-buffer throughput (2.000
flits per cycle on the benches) is still not on main. Its partition layouts
missed the PHY capture window, or with the capture flops 75 ps early, the
locked port-skew limit; with them 40 ps early (run signoff-8) slack and port
skew pass and only four hold cells exceed the slew limit
(`runs/rxl_link_signoff.rst`). Main keeps the RTL of the signed-off layouts,
and the change stays on branch `read-wins-arbitration`. The kit-update ECO
now routes clean on the partition (the detailed route in sessions of its
own, `runs/kit_eco.rst`), but its sign-off misses setup by 2.6 ps on the
same PHY capture paths. The top's ECO was run for the first time on top-10
(run kit-eco-3): it routed clean, and its sign-off missed setup by 1.0 ps
on one token-return path and the slew limit by 3 ps at one clock pin. Release 1.0 is
not named.

The partition's figures come from the flow of commit 22f63c3 (run
signoff-4), whose sign-off was run again on commit d790866 with the same
result. The top's figures come from top-9's routed database (flow of commit
ad359a1) and the hold, ECO, fill and GDS stages of commit 575fe44, run by
the stage scripts in a scratch checkout; the sign-off and the own checks
were run on commit d790866. The later commits change documents, records and
the routed-ECO scripts: the hold stage's reports are now shared with the
kit-update ECO, and a changed cell that the floorplan fixed may now move,
which none of top-10's new hold cells is. `make signoff` was not run from a
clean checkout. CI (`.ci/run`) passed all 8 steps in a fresh clone with an
empty HOME on commit 4a1ddeb; the commits after it change documents and the
pending list only.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| setup at `SS`, every mode, partition | 0 | +3.7 ps | signoff-4 |
| hold at `FF`, every mode, partition | 0 | +0.6 ps | signoff-4 |
| setup at `SS`, every mode, top (partition views) | 0 | +5.3 ps | top-10 |
| hold at `FF` and `SS`, every mode, top (partition views) | 0 | +7.4 ps | top-10 |
| flat timing of the whole block, `SS` and `FF`, `func` and `shift` | 0 | passes in both modes: `lclk` setup +14.0 ps, hold +3.1 ps at `FF`; PHY inputs +8.2 ps setup, +16.6 ps hold (DR-9) | `make check-flat-timing STAGE=final` on top-10 (`runs/agung_rxl/flat_timing_top10.txt`) |
| static IR drop per rail, summed over the levels | at most 3% (1% partition, 2% top) | partition 0.21% and 0.23%; top 1.50% and 1.39%; summed 1.71% on VDD and 1.62% on VSS (`make check-ir`) | signoff-4, top-10 |
| power at `SS`, throughput workload | none | 29.8 mW a partition, 246.7 mW the block | signoff-4, top-10 |
| throughput, partition and top benches | 2 and 16 flits per cycle | 2.000 and 16.000; 1.895 once the receive buffer has filled (a miss; 2.000 with the fix on branch `read-wins-arbitration`) | `signoff run --only bench`, `make check-buffer-throughput` |
| credit loop, pool of 8 credits returned one cycle after each flit | 2 flits per cycle | 2.000 | partition bench `credit_loop` |
| latency with an empty buffer | at most 12 cycles | 10 (both levels, 256 offset pairs) | `signoff run --only bench` |
| SLVT share of cells | at most 32% | 14.4% partition, 18.7% top, 14.8% block (`make check-slvt`) | signoff-4, top-10 |
| partition starting utilization | 52% | 52.01% on the frozen outline | floorplan of signoff-4 |
| die area | 13,081 and 132,175 um2 | 13,080.8 and 132,174.9 um2 (frozen outlines) | signoff-4, top-10 |
| channels between partitions | at most 12 um | 10.134 um | frozen floorplan |
| DRC, LVS | a stock block's classes only | both pass (the top's deck on 280 of 1,400 windows) | signoff-4, top-10 |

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
| scan shift, both levels | every chain returns the pattern (73 at the top, 8 in the partition; `make check-scan STAGE=final`) |
| four-state reset | no control output is X or Z after reset, both levels (`make check-four-state`) |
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
| `make final-rxl_link`, `make final-agung_rxl` | a level through its clock tree, routing, timing ECO, fill and GDS (at the top, a hold repair on the routed database comes first) |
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
| top port buffers (`agung_rxl:electrical`) | 4,256 ports | `tool:` the command takes a partition pin as logic; `make check-port-buffers` stands in; tried again with signoff 1.6d on top-9 and top-10 |
| throughput after a full buffer | 1.895 flits per cycle against 2 | a read blocked by a write to the same bank returns as a gap in arrivals every 19 cycles. The fix (2.000 on both benches, reviewed, on branch `read-wins-arbitration`) has not given a partition that signs off in five layouts: the PHY capture window missed by 4.8 ps at sign-off (signoff-6), and with the capture flops 75 ps early the locked port-skew limit failed (90.5 ps against 47.05, signoff-7). With the capture 40 ps early (signoff-8) slack and port skew pass, and four hold cells that the capture-path balance swapped to slower flavors exceed the slew limit (378 ps against 320): the one fault left (`runs/rxl_link_signoff.rst`) |
| kit-update ECO | partition: setup -2.6 ps at sign-off (kit-eco-2); top: setup -1.0 ps on one path and one clock pin 3 ps over the slew limit (kit-eco-3) | the ECO now routes clean, but the raised capacitance takes about 6 ps from the same PHY capture window, and the repair holds those paths' cells as they are; its `[frozen]` exceptions must be written again for each frozen database (`runs/kit_eco.rst`) |
| release 1.0 | not named | `make signoff` from a clean checkout, the ECO sign-offs and `signoff run --release` were not run |
