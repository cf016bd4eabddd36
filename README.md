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

![Routed top agung_rxl](runs/images/agung_rxl_final.png)

## Status

**The partition is signed off. The top is not.**

| level | state | sign-off run | verdict |
|---|---|---|---|
| `rxl_link` | routed, timing ECO, fill, GDS and views | signoff-3 (`runs/rxl_link_signoff.rst`) | SIGNOFF PASS |
| `agung_rxl` | routed on the partition's derated views, timing ECO, fill and GDS | top-4, rebuilt clean (`runs/agung_rxl_signoff.rst`, `runs/clean_signoff.txt`) | SIGNOFF OPEN: slack, electrical |

The top's sign-off is open, not passed: every check but two passes (27 in
the clean rebuild, where the lock check does not apply), DRC, LVS, hold, port
skew and the static drop among them, and the two that fail are listed in
`signoff/pending`. Setup misses by 26.6 ps at `SS`: the reset synchroniser's
second register drives the reset of the two east partitions straight, in more
than the partition's budget, and the PHY and vault-switch inputs, which the
die's ports drive straight into the partitions, miss by up to 14.8 and 22.6 ps
against the partition's views (flat timing: +1.7 and -3.8 ps), whose assumed
input slews exceed the top's there. One partition pin is 4.6 ps over the input
slew that the views assume. The command also counts the top's pass-through
ports as unbuffered, because it cannot see the partition's own port buffers (a
fault of the command, listed with a `tool:` reason). Flat timing of the whole
block misses by 14.0 ps in setup and 8.3 ps in hold. The open items below give
each miss and its cause.

The partition's timing views were found to leave out the SDC's derates in
their setup and hold arcs, which had let run top-3 pass setup by +20.7 ps
where flat timing missed by 31.8 ps. The views now carry derated margins at a
stated input slew (`runs/agung_rxl_signoff.rst`, "Partition views with
derated checks").

The RTL is frozen at commit 7376f79. After the freeze, an RTL change must give
its reason from a report, a review or a failing test, recorded with the
change. No RTL change has been made since.

`make signoff` was run in a fresh clone of the repository (flow of commit
6a0c0ad): both levels were built to GDS, the partition signed off (SIGNOFF
PASS), and both final DEFs are identical to those of the runs named here
(`runs/clean_signoff.txt`, stage times and verdicts). The own checks there
pass but for flat timing (`runs/agung_rxl/own_checks_final.txt`).

The partition's figures come from the flow of commit f8d72bc; the database
that the flow of commit 6a0c0ad builds is identical. The top's figures come
from the flow of commit 6a0c0ad, and the verification figures from the
benches of commit f0595f7. Each figure names its run in the last column
(records in `runs/`).

## Targets

| target | limit | measured | run |
|---|---|---|---|
| setup at `SS`, every mode, partition | 0 | +1.2 ps | signoff-2, signoff-3 |
| hold at `FF`, every mode, partition | 0 | +1.6 ps | signoff-2, signoff-3 |
| setup at `SS`, every mode, top (partition views) | 0 | -26.6 ps (958 endpoints, -6.67 ns in all) | top-4 |
| hold at `FF` and `SS`, every mode, top (partition views) | 0 | +0.2 ps at `FF`, +7.9 ps at `SS` | top-4 |
| flat timing of the whole block, `SS` and `FF`, `func` and `shift` | 0 | setup -14.0 ps, hold -8.3 ps; PHY inputs +1.7 ps setup, +9.7 ps hold (DR-9) | `make check-flat-timing STAGE=final` on top-4 (`runs/agung_rxl/flat_timing_top4.txt`) |
| static IR drop per rail, summed over the levels | at most 3% (1% partition, 2% top) | VSS 1.61%, VDD 1.70% (partition 0.23% and 0.21%, top 1.38% and 1.49%) | `make check-ir` in the clean run (`runs/clean_signoff.txt`) |
| power at `SS`, throughput workload | none | 29.6 mW a partition, 245 mW the block | signoff-3, top-4 |
| throughput, partition and top benches | 2 and 16 flits per cycle | 2.000 and 16.000 | `signoff run --only bench` |
| latency with an empty buffer | at most 12 cycles | 10 (both levels, 256 offset pairs) | `signoff run --only bench` |
| SLVT share of cells | at most 32% | 13.0% partition, 19.5% top, 13.6% block | `make check-slvt STAGE=final` in the clean run |
| partition starting utilization | 52% | 52.0% (final 59.2%) | `make check-channels STAGE=final` in the clean run |
| channels between partitions | at most 12 um | 10.134 um | `make check-channels STAGE=final` in the clean run |
| DRC, LVS | a stock block's classes only | both levels pass | signoff-3, top-4 |

| verification | result |
|---|---|
| benches, partition and top | pass (11 of 11 bench items at each level) |
| mutants, partition | 30 of 30 caught, control 19 of 20 (survivor: the write bank select of the receive buffer) |
| mutants, top | 49 caught, 1 equivalent, 1 survivor (a deskew word of an unstarted lane, which reaches no port) |
| coverage, partition | lines 99.5%, branches 98.5% |
| coverage, top | lines 99.5%, branches 99.0% |
| reference model | 283 tests pass |
| protocol models | both pass; 11 planted faults caught (`make model`, `make model-fault`) |
| scan shift on the final netlists | all 8 chains of the partition and all 73 of the top return their pattern |
| four-state reset (Icarus) | no control output unknown after reset, both levels |
| port buffers of the partition | each of its 624 driven signal ports meets one buffer |

Sizes: the partition places 27,593 cells at `DESKEW_DEPTH` = 6, chosen as
nearest the planned 27,000 (tolerated lane skew 4 words), and routes 30,621
logic cells. The top routes 23,414 logic cells (top-4) against an estimate of
14,000. The locked limit files state planned sizes of 54,000 and 28,000
cells, twice the specification's figures; this is listed in
`signoff/pending`.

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
| `make views` | the hand-off views of both levels in `build/handoff/` (GDS, LEF, Liberty by corner, netlist, SPEF, SDC) |
| `make signoff` | both levels from a clean checkout to GDS, `signoff run` on each, then `make checks` (hours) |
| `make checks STAGE=final` | the project's own checks (scan shift, four-state reset, SLVT share, channels, port buffers, flat timing, summed IR drop) |
| `LEVEL=agung_rxl openroad -exit flow/top_route_eco.tcl` | by hand, not a stage of the flow: sizes drivers and adds hold cells on the top's ECO database, then routes incrementally (`runs/agung_rxl_signoff.rst`) |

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
| top setup (`agung_rxl:slack`) | -26.6 ps at `SS`, 958 endpoints (top-4) | the reset synchroniser drives `u_link6/rst_n` and `u_link7/rst_n` straight, in 208 ps against the partition's 150 ps budget; `phy_rxd` and `vs_credit` come straight from the die's ports, and the views' assumed input slews (25 and 60 ps) exceed the top's (16 and 33 ps): flat timing gives +1.7 ps and -3.8 ps there |
| top slew (`agung_rxl:electrical`) | 1 partition pin at 64.6 ps against the view's 60 ps (top-4) | the top's slew repair keeps the 320 ps limit with a margin, not the partition pins' own; `flow/top_route_eco.tcl`, which sizes such drivers with an incremental route, is not yet a stage of the flow |
| top port buffers (`agung_rxl:electrical`) | 4,256 ports | `tool:` the command takes a partition pin as logic; `make check-port-buffers` stands in; the same with signoff 1.6d |
| flat timing | setup -14.0 ps, hold -8.3 ps (top-4) | the reset path above; the partition's views give each output the delay of its latest path, so the top's hold on paths from a partition reads better than flat |
| locked planned sizes | 54,000 and 28,000 cells | twice the specification's figures; the size check is judged against the locked figures |

What limits the top: each of the three input classes that miss has no cell of
the top that can speed it up. The reset needs a register stage for the east
pair, as the other pairs have, which is an RTL change; the port-driven inputs
need the partition to close against budgets that count both levels' derates,
or views taken at the slews that the die's ports give.

The static drop of the top is judged with the partitions as single
loads at their M6 pins, which the partition's own run (0.2%) adds to.

See `signoff/pending` for every check that is not met yet, with its figure
and cause.
