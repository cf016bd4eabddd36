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

**Status: trial netlist, not signed off.** Both levels are synthesized,
scan-stitched and placed at 941 ps on their designed floorplans. The
partition has been taken through its clock tree to a detailed route with no
violation, but its fill, GDS, views and sign-off run are not done. The top has
a clock trunk and a global route on the placed partition views, and its
detailed route has not converged. No sign-off check after placement has run
at either level.

Verification figures and the partition's placement come from commit 417b259.
The top's placement at density 0.35 and the back-end runs come from the flow
of commit 90122a3, except that the partition's routed database predates that
commit's change of the clock port's driver in its SDC. Each figure names its
run in the last column (records in `runs/`).

| target | limit | measured | run |
|---|---|---|---|
| setup at `SS`, partition, placed (ideal clocks) | -47 ps at this stage, 0 at sign-off | -5.6 ps | depth-6 (`runs/rxl_link_depth.rst`) |
| setup at `SS`, top, placed (ideal clocks, placed partition views) | -47 ps at this stage, 0 at sign-off | -7.4 ps | place-4 at density 0.35 (`runs/agung_rxl_route.rst`) |
| setup and hold after the partition's clock tree and global route | 0 | -14.7 ps, hold -3.0 ps | gr-1 (`runs/rxl_link_route.rst`) |
| partition detailed route | no violation | 0 violations, antenna clean | route-1 |
| top after its clock tree and global route, on placed partition views | 0 | -421.8 ps, hold -249.2 ps (estimate) | gr-3 (`runs/agung_rxl_cts.rst`) |
| throughput, partition bench | at least 2 flits per cycle | 2.000 | `signoff run --only bench` |
| throughput, top bench | at least 16 flits per cycle | 16.000 | `signoff run --only bench` |
| latency with an empty buffer | at most 12 cycles | 10 (both levels, 256 offset pairs) | `signoff run --only bench` |
| SLVT share of cells | at most 32% | 5.3% partition, 3.5% top, 5.2% block | `make check-slvt` on placed databases |
| partition starting utilization | 52% | 52.0% | `make check-channels` |
| channels between partitions | at most 12 um | 10.044 um | `make check-channels` |
| hold in every mode, static IR drop, DRC, LVS | sign-off | not run | |

| verification | result |
|---|---|
| benches, partition and top | 11 and 7 runs pass |
| mutants, partition | 30 of 30 caught, control 19 of 20 |
| mutants, top | 28 of 30 caught, control 20 of 20 |
| coverage, partition | lines 99.5%, branches 98.5% |
| coverage, top | lines 99.5%, branches 99.0% |
| reference model | 283 tests pass |
| protocol models | both pass; 11 planted faults caught (`make model`, `make model-fault`) |
| scan shift, four-state reset | every chain of both levels returns its pattern; no control output unknown after reset |

Sizes: the partition places 27,593 cells at `DESKEW_DEPTH` = 6, chosen as
nearest the planned 27,000 (tolerated lane skew 4 words), and the top 18,258
cells against an estimate of 14,000. The locked limit files state planned
sizes of 54,000 and 28,000 cells, twice the specification's figures; this is
listed in `signoff/pending`.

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
| `make checks` | the project's own checks (scan shift, four-state reset, SLVT share, channels, flat timing, summed IR drop) |

`make ci` runs the reference model's tests, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the partition's flow through global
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
