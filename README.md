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

![Placed partition rxl_link](runs/images/rxl_link_place.png)

**Status: trial netlist.** Both levels are synthesized and placed at 941 ps.
Clock trees, routing, GDS and sign-off are not done yet, so nothing is signed
off. Figures below come from commit FIGURES_COMMIT.

| target | limit | measured | run |
|---|---|---|---|
| setup at `SS`, partition (placed, ideal clocks) | no worse than -47 ps at this stage | PLACE_LINK | `make place-rxl_link` |
| setup at `SS`, top (placed, ideal clocks) | no worse than -47 ps at this stage | PLACE_TOP | `make place-agung_rxl` |
| throughput, partition bench | at least 2 flits per cycle | BENCH_LINK_TP | `signoff run --only bench` |
| throughput, top bench | at least 16 flits per cycle | BENCH_TOP_TP | `signoff run --only bench` |
| latency with an empty buffer | at most 12 cycles | LATENCY | `signoff run --only bench` |
| SLVT share of cells | at most 32% | SLVT | placement report |
| partition starting utilization | 52% | UTIL | floorplan report |
| channels between partitions | at most 12 um | CHANNEL | top floorplan report |
| hold in every mode, static IR drop, DRC, LVS | sign-off | not run | |

## Using the repository

You need the tools of this machine's image: OpenROAD, Yosys (with
`read_slang`), Verilator, Icarus Verilog, KLayout, the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`, and the sign-off command `signoff`,
which is the project's sign-off. The protocol models need Debian's `rumur`.

| command | what it does |
|---|---|
| `make ci` | what CI runs (see below); this is the test command |
| `make test` | the reference model's tests |
| `make model` | the Murphi protocol models (a few minutes, not in CI) |
| `make place-rxl_link`, `make place-agung_rxl` | synthesis, floorplan, scan and placement of a level |

`make ci` runs the reference model's tests, `signoff run --only
lock,design,bench,mutants` on both levels, the partition's flow through global
placement with its constraint checks, the floorplan check, and `signoff run
--early` on both levels.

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
| `signoff/` | sign-off configurations, limits and the pending list |
| `doc/` | specification, interface, design review, protocol models |
| `runs/` | run records, report excerpts and pictures |

## Open items

See `signoff/pending` for every check that is not met yet, with its figure
and cause.
