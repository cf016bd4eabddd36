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

![Routed top agung_rxl, run top-6](runs/images/agung_rxl_final.png)

## Status

**The partition is signed off. The top is not.**

| level | state | sign-off run | verdict |
|---|---|---|---|
| `rxl_link` | rebuilt with the closure changes: routed, timing ECO, fill, GDS and views | signoff-4 (`runs/rxl_link_signoff.rst`) | SIGNOFF PASS |
| `agung_rxl` | routed on the partition's views, timing ECO, fill and GDS | top-6 (`runs/agung_rxl_signoff.rst`, `runs/agung_rxl/signoff_top6.txt`) | SIGNOFF FAIL with the pending list of that run: placement, grid, lvs, ir and clocks fail, electrical open; 22 checks pass, slack and DRC among them, and every failure now has a row in `signoff/pending` |

The top's timing closes in run top-6: setup +0.2 ps and hold +0.05 ps at
sign-off, where top-4 missed setup by 26.6 ps on 958 endpoints. Flat timing
of the whole block passes every interface group and misses hold by 4.7 ps on
one scan path inside the strip. The registers that top-6 fixed beside the
partition pins stand in a row that the top's grid leaves without rails over
the partitions, so placement (taps), grid, LVS and the drop analysis fail on
them, and their clusters pushed the port skew and five clock pins of the
strip's tree over their limits. The floorplan now fixes them in the lowest
row with rails (run top-7, stopped after global route). One strip pin stands
at 340 ps against 320 ps. `signoff/pending` lists each miss with its cause.

The partition's figures come from the flow of commit 22f63c3 (run
signoff-4). The top's figures come from the flow of commit 7fe796a (run
top-6); the floorplan change after it has been run to global route only.
The verification figures come from the benches of commit 992e641. The RTL
changed after its freeze for two reasons from run top-4, both reviewed
(`doc/design_review.rst`, closure review): a reset register beside each
partition's `rst_n`, and `vs_credit` registered at the partition's pin.

`make signoff` was not run from a clean checkout this time: the partition
was built in the working checkout by make from committed files, and the top
changed until the last run.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| setup at `SS`, every mode, partition | 0 | +3.7 ps | signoff-4 |
| hold at `FF`, every mode, partition | 0 | +0.6 ps | signoff-4 |
| setup at `SS`, every mode, top (partition views) | 0 | +0.2 ps | top-6 |
| hold at `FF` and `SS`, every mode, top (partition views) | 0 | +0.05 ps | top-6 |
| flat timing of the whole block, `SS` and `FF`, `func` and `shift` | 0 | hold -4.7 ps at `FF` on one scan path in the strip; every interface group passes; PHY inputs +4.7 ps setup, +17.4 ps hold (DR-9) | `make check-flat-timing STAGE=final` on top-6 (`runs/agung_rxl/flat_timing_top6.txt`) |
| static IR drop per rail, summed over the levels | at most 3% (1% partition, 2% top) | partition passes (signoff-4); top not judged, its rails are cut at the fixed registers | signoff-4, top-6 |
| power at `SS`, throughput workload | none | 29.8 mW a partition, 246.5 mW the block | signoff-4, top-6 |
| throughput, partition and top benches | 2 and 16 flits per cycle | 2.000 and 16.000; 1.895 once the receive buffer has filled (a miss) | `signoff run --only bench`, `make check-buffer-throughput` |
| credit loop, pool of 8 credits returned one cycle after each flit | 2 flits per cycle | 2.000 | partition bench `credit_loop` |
| latency with an empty buffer | at most 12 cycles | 10 (both levels, 256 offset pairs) | `signoff run --only bench` |
| SLVT share of cells | at most 32% | 14.4% partition | signoff-4 |
| partition starting utilization | 52% | 52.01% on the frozen outline | floorplan of signoff-4 |
| die area | 13,081 and 132,175 um2 | 13,080.8 and 132,174.9 um2 (frozen outlines) | signoff-4, top-6 |
| channels between partitions | at most 12 um | 10.134 um | frozen floorplan |
| DRC, LVS | a stock block's classes only | both pass DRC; the top's LVS fails at the fixed registers' rails | signoff-4, top-6 |

| verification | result |
|---|---|
| benches, partition and top | pass (15 of 15 bench items on the partition, 11 of 11 on the top) |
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
| `make checks STAGE=final` | the project's own checks (scan shift, four-state reset, SLVT share, channels, port buffers, flat timing, summed IR drop, flit rate after a full buffer) |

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
| top placement, grid, LVS, drop (`agung_rxl:placement`, `grid`, `lvs`, `ir`) | 160 cells 70 um from a tap, 176 supply pins cut off (top-6) | registers fixed in a row that the grid's halo over the partitions leaves without rails; the floorplan now uses the lowest row with rails, run to global route only (top-7) |
| top clock tree (`agung_rxl:clocks`) | port skew 62.4 ps against 47.05 ps; 5 clock pins at 80 ps against 60 ps at `TT` (top-6) | the clusters of fixed registers changed the strip's tree |
| top slew (`agung_rxl:electrical`) | 1 pin at 340 ps against 320 ps (top-6) | a 143 um strip wire between two repair buffers; a buffer halfway with an incremental route did not converge |
| top port buffers (`agung_rxl:electrical`) | 4,256 ports | `tool:` the command takes a partition pin as logic; `make check-port-buffers` stands in |
| flat timing | hold -4.7 ps at `FF` (top-6) | a scan path from a lane counter into a fixed configuration register |
| throughput after a full buffer | 1.895 flits per cycle against 2 | a read blocked by a write to the same bank returns as a gap in arrivals every 19 cycles |
| kit-update ECO | scripts written and run on the partition's earlier frozen database only | the closure runs took the session; see `runs/kit_eco.rst` |
