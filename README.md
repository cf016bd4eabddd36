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

![Routed top agung_rxl after the kit-update ECO, run clean-16 (commit 697ca1f)](runs/images/agung_rxl_eco_clean16.png)

## Status

**Run clean-16 (`make -j2 signoff THREADS=8 "SIGNOFF_ARGS=--record -j 8"` from an empty build folder on commit 89d70c2) signed off `rxl_link` and `rxl_link-eco`, left `agung_rxl` open only on the port-buffer `tool:` row, and failed `agung_rxl-eco` on one endpoint (setup -1.1 ps). Commit 697ca1f adds a step to the top's kit-update ECO, and the top ECO, built again from that stage in the same folder, is open only on the `tool:` row. No `make signoff` from an empty build folder has yet run on 697ca1f.**

| configuration | sign-off | figures |
|---|---|---|
| `rxl_link` | SIGNOFF PASS, 27 checks (`runs/rxl_link/signoff_clean16.txt`) | setup +5.6 ps, hold +3.4 ps, 28.57 mW |
| `rxl_link-eco` | SIGNOFF PASS, 28 checks, frozen with the 125 committed exceptions (`runs/rxl_link/signoff_clean16_eco.txt`) | setup +4.2 ps, hold +2.4 ps, 28.79 mW, 586 changed cells (462 by the flow's count) |
| `agung_rxl` | SIGNOFF OPEN, 27 checks pass, open only on the port-buffer `tool:` row (`runs/agung_rxl/signoff_clean16.txt`) | setup +3.1 ps, hold +7.4 ps, 236.97 mW |
| `agung_rxl-eco` | clean-16 on 89d70c2: SIGNOFF FAIL on slack, setup -1.1 ps at `u_link0/cfg_train_timeout[0]` (`runs/agung_rxl/signoff_clean16_eco_first.txt`); on 697ca1f: SIGNOFF OPEN, 28 checks pass, frozen included, open only on the port-buffer `tool:` row (`runs/agung_rxl/signoff_clean16_eco.txt`) | on 697ca1f: setup +7.1 ps, hold +8.0 ps, 238.88 mW, 348 changed cells (315 by the flow's count) |

The own checks on the frozen layouts (10 of 10) and on the ECO layouts
(6 of 6, also after the top ECO was built again), `make eco-frozen-check`
and `make check-banned` pass (`runs/clean16_signoff.txt`,
`runs/agung_rxl/own_checks_clean16.txt`,
`runs/agung_rxl/own_checks_clean16_eco_first.txt`, `runs/agung_rxl/own_checks_clean16_eco.txt`).

The top ECO's miss was a partition input whose launch register's leaf
clock buffer was already SLVT, with every data cell SLVT and the
partition's trunk buffers already RVT. The new step takes the buffer one
level up one flavor faster where every register below it keeps its margins
(`runs/kit_eco.rst`, section Run clean-16). The frozen top's stages are
unchanged by it, and make's content stamps re-ran only the top ECO's stages
from its timing ECO on.

The partition build repeats. Two partition builds from empty folders on
89d70c2 (clean-16 and `make repeat-build`, run repeat-4) agree in all 70
results of the kit update, the partition and its ECO, and both equal
clean-15's build of 62920f8, whose flow inputs are the same
(`runs/build_repeat.rst`). The flow flips cells in a fixed order
(`flow/mirror.tcl`, at both levels) in place of `optimize_mirroring`, whose
order changed from one process to the next. The global route stage still
writes databases that differ from run to run in the numbering of a few
instances' pin access patterns, with the same DEF, guides and parasitics.
That is a fault of OpenROAD, and `make check-repeat` compares such databases
by their DEF and guides and names them. The top's build has not been
compared with a second build.

Clean-16's worktree lay outside the workspace, where the command's lock
check does not apply; `signoff lock` passes in the workspace. Commits after
697ca1f change only documents, run records and the reasons of the pending
list. CI (`.ci/run`) passed on commit 697ca1f in a fresh clone with an
empty HOME on this machine, in 14 minutes.

## Release 1.3: power recovery

Release 1.3 is to lower the power on the throughput workload by at least 10%
of what is not the SRAMs' fixed 10 mW per partition, at both levels and in
both databases, and keep every other result of release 1.2 (specification,
section Power and IR drop). It has not been built yet. The sign-off power of release 1.2.1 (28.58
and 28.79 mW for the partition in run clean-10, 237.05 mW for the frozen top
in run top-12) is below release 1.2's, but not by any saving: the workload run now spends the 2,048-cycle wait after its
reset message idle (the sign-off's workload is 7,212 ns long), which lowers
its average. The release 1.3 targets were set on release 1.2's workload, so
the figures must be compared over the same window. `make power` reports
each level's power at placement, after the clock tree and on the final
database from the RTL workload's activity, so that a change is judged before
routing (`runs/power.rst`).

The kit's SRAM view charges the macro's clock pin on every edge, and each
bank was enabled in 14% of the workload's cycles, so 4.9 mW of the
partition's 20.3 mW above the fixed part went to idle SRAM clock edges.
Commit 9cf3cd4 gates each bank's clock with its chip enable. Run power-1
(`make signoff THREADS=8 SIGNOFF_ARGS=--record` on commit 390d189) gave:

| configuration | release 1.2 (clean-9) | power-1 | target | sign-off of power-1 |
|---|---|---|---|---|
| `rxl_link` | 30.32 mW | 25.52 mW | at most 28.9 mW | SIGNOFF PASS (`runs/rxl_link/signoff_power1.txt`) |
| `rxl_link-eco` | 30.53 mW | 25.75 mW | at most 29.1 mW | SIGNOFF FAIL on slack: setup -2.0 ps, hold -1.6 ps on the capture paths of lanes 0 to 3 (`runs/rxl_link/signoff_power1_eco.txt`) |
| `agung_rxl` | 250.95 mW | 212.67 mW | at most 238.6 mW | SIGNOFF FAIL on clocks: port skew 55.1 ps at `u_token_return.head[19]` against 47.05; open on the port-buffer `tool:` row (`runs/agung_rxl/signoff_power1.txt`) |
| `agung_rxl-eco` | 252.82 mW | 214.69 mW | at most 240.3 mW | SIGNOFF FAIL on clocks (port skew 56.5 ps, same register) and on levels (the partition's ECO failed); open on the `tool:` row (`runs/agung_rxl/signoff_power1_eco.txt`) |

The power targets are met at every level, by the partitions alone. Two
clock balances that the change moved block it. The clock tree stage hangs
the west lanes' early trunk on the tree net whose arrival fits at `SS`
alone. With the gates on the tree it took a net that clocks lanes 0 to 3
only 14 ps ahead of the mean at `FF`, against 17 to 23 ps for the other
lanes, and the ECO's raised capacitance took the rest of their room. At the
top, the tree balanced against the partition's new view put the top's own
registers 20 ps earlier than in clean-9, and five port registers beyond the
skew limit. Until both balances are checked at both corners, the default
build keeps the ungated banks, and the change stays on its own commit,
merged into the history without being applied. The run's two flow
fixes are in the default build: the capture chains' nets are held with
their cells during the global route's repair (a hold repair stopped on
RSZ-3009 without it), and the routed ECOs route afresh every net that an
earlier route cut on one of its own pins, which was the cause of the
DRT-1231 stop in every top hold route (`runs/agung_rxl_hold_route.rst`).

## Targets

Figures come from run clean-16: `make signoff` from an empty build folder on commit 89d70c2, with the top ECO built again from its timing ECO and signed off on commit 697ca1f (Status). Rows that name run clean-9 (commit e840af1, release 1.2) or run power-1 (commit 390d189, which the default build does not take) give those runs' figures.

| target | limit | frozen | ECO |
|---|---|---|---|
| setup at `SS`, every mode, partition | 0 | +5.6 ps | +4.2 ps |
| hold at `FF`, every mode, partition | 0 | +3.4 ps | +2.4 ps |
| setup at `SS`, every mode, top (partition views) | 0 | +3.1 ps | +7.1 ps |
| hold at `FF` and `SS`, every mode, top (partition views) | 0 | +7.4 ps | +8.0 ps |
| flat timing of the whole block, `SS` and `FF`, `func` and `shift`, one corner a session | 0 | setup +3.1 ps, hold +5.9 ps; PHY input hold at `FF` +20.8 ps (DR-9) | setup +5.4 ps, hold +5.9 ps; PHY input hold at `FF` +19.4 ps |
| port skew at `SS`, registers on port paths | at most 47.05 ps from the mean | partition 45.54 ps, top 31.73 ps | partition 44.54 ps, top 35.72 ps |
| static IR drop per rail, summed over the levels | at most 3% (1% partition, 2% top) | 1.66% on VDD and 1.56% on VSS | 1.67% on VDD and 1.57% on VSS |
| power at `SS`, throughput workload, partition | release 1.3: at most 28.9 mW frozen, 29.1 mW ECO | 28.57 mW over the longer workload of release 1.2.1, not comparable with the target (Release 1.3 above); 30.32 mW in clean-9; 25.52 mW with the SRAM clock gates (run power-1) | 28.79 mW; 30.53 mW in clean-9; 25.75 mW with the SRAM clock gates (run power-1) |
| power at `SS`, throughput workload, block | release 1.3: at most 238.6 mW frozen, 240.3 mW ECO | 236.97 mW over the longer workload; 250.95 mW in clean-9; 212.67 mW with the SRAM clock gates (run power-1) | 238.88 mW; 252.82 mW in clean-9; 214.69 mW with the SRAM clock gates (run power-1) |
| throughput, partition and top benches | 2 and 16 flits per cycle | 2.000 and 16.000; 2.000 after a full buffer | 2.000 and 16.000, and 2.000 after a full buffer, on the ECO netlists (the sign-off's gate-level runs) |
| latency with an empty buffer | at most 12 cycles | 10 (both levels) | 10 (both ECO netlists) |
| SLVT share of cells | at most 32% | 12.1% partition, 18.9% top, 12.6% block | 12.0% partition, 19.1% top, 12.6% block |
| partition starting utilization | 52% | 51.7% on the frozen outline (`make check-channels`) | the same outline and start |
| die area | 13,081 and 132,175 um2 | 13,080.8 and 132,174.9 um2 (frozen outlines) | the same (the ECO keeps both outlines) |
| channels between partitions | at most 12 um | 10.134 um | 10.134 um |
| DRC, LVS | a stock block's classes only | both pass; the command's deck runs on a sample of windows (36 of the partition's 144, 280 of the top's 1,400), and a second draw (`--seed 7`) passed too in clean-9 | both pass, and on the second draw in clean-9 |
| banned instances | 0 | | 0 in both ECO layouts (`make check-banned`) |
| changed instances | recorded | | partition 462 (115 added, 0 removed, 347 resized, 124 moved; 1,300 nets routed again), top 315 (134 added, 181 resized, 33 of them moved; 826 nets routed again), block 4,011 (eight partitions and the top); the sign-off's figures are 586 and 348 |

| verification | result |
|---|---|
| benches, partition and top | pass (15 of 15 bench items on the partition, 12 of 12 on the top) |
| extra partition bench, the rate after credit and arrival gaps (design review R4-1, R4-2) | 8 runs, 888 trials, 2.000 flits per cycle after every gap; runs in the coverage and mutant checks, not at a release |
| extra partition bench, training after the reset message (`tb/rxl_link_reset_train_tb.sv`) | 8 runs with the partner acting 0 to 999 cycles after each message: no flit of its old sequence accepted, new `FRP` 0 first, `ret_train` 2,050 cycles after the reset message; fails 8 of 8 on release 1.2's RTL (`runs/repairs.rst`) |
| extra top bench, register access across `lrst_n` (`tb/agung_rxl_reset_access_tb.sv`) | 3 seeds of 240 trials pass (135 to 138 of them acknowledged in the window after the fall), and 3 seeds of 78 test-mode pulses; fails 18 to 21 trials a seed on release 1.2's RTL, and passes on release 1.2.1's, whose fault only the netlist check shows (`runs/register_port_reset.rst`) |
| asynchronous clears (`make check-async-clear`) | no register but a synchronizer's first flop, or one that the same clear clears, takes an asynchronously cleared output through logic: passes on the synthesized top of commit 245c807 (4 cleared registers, those of the two reset synchronizers) and on both levels' frozen and ECO layouts of run clean-16; fails on release 1.2.1's synthesized and routed tops (35 registers of the register port) and on a small faulty netlist (`make check-async-clear-negative`) |
| random seeds 1 to 150 of the partition bench | 150 of 150 pass (`make check-bench-seeds`, `runs/bench_seeds.rst`); fails as it should on the earlier bench (`make check-bench-seeds-negative`) |
| end of training, both levels | the partition enters run exactly 6 cycles after the fifth EOT symbol at all 396 entries of its bench, and link 5 of the top stays in train through 16 `LSTATUS` reads during 1,000 TS1 words after lock; both fail on a copy of the RTL whose EOT count clears on the wrong word (run eot-1, `runs/training_end.rst`) |
| mutants, partition | 30 of 30 caught, control 19 of 20; the survivor is proved equivalent (`make prove-mutant91`, `runs/rxl_link_signoff.rst`) |
| mutants, top | 29 of 30 caught, control 19 of 20 and 2 proved equivalent by the command; the survivor over all modules is shown equivalent (section Mutant survivor of the top), and the control survivor, the receive buffer's half-word room, is proved unreachable under the link's token rule (`make prove-mutant98`, 5 verdicts as expected in 20 min on commit da89505, and the k-induction and the check without the token rule again after its black boxes were shared; `runs/agung_rxl_signoff.rst`) |
| coverage, partition | lines 99.5%, branches 99.1% |
| coverage, top | lines 99.6%, branches 99.1% by the main bench alone (commit 0054179; 100.0% and 99.4% in release 1.2, before the register port's new branches, which the extra bench reaches) |
| reference model | 284 tests pass |
| protocol models | both pass (link messages 14.1 million states with the partner acting late on a reset message, buffer pipeline 18,544); 15 planted faults caught (`make model`, `make model-fault`); the link message model does not delay train messages |
| scan shift, both levels | every chain returns the pattern (73 at the top, 8 in the partition; `make check-scan STAGE=final`) |
| four-state reset | no control output is X or Z after reset, both levels (`make check-four-state`) |
| port buffers | each of the 4,256 top ports of `phy_*` and `vs_*` meets only its partition pin, and that pin one buffer inside the partition, in the frozen and the ECO layouts (`make check-port-buffers`, `make check-port-buffers ECO=1`); fails as it should on three spoiled copies (`make check-port-buffers-negative`) |

Sizes: the partition synthesizes to 26,470 cells at `DESKEW_DEPTH` = 6 with
the ABC script that ends after mapping and places 32,687 (clean-16), against
the planned 27,000 that the locked limits state. The top synthesizes to
17,636 cells and places 23,656 (clean-16) against its estimate of 14,000; the
specification's Size section gives why.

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
| `make power` | each level's power on the workload's activity at placement, after the clock tree and on the final database, by group, unit and cell class, in `build/<level>/power/` |
| `make pictures` | pictures of both final layouts in `build/<level>/final.png`, as in `runs/images/` |
| `make views` | the hand-off views of both levels in `build/handoff/` (GDS, LEF, Liberty by corner, netlist, SPEF, SDC by mode, pin order of each edge) |
| `make signoff` | both levels, frozen and ECO, from a clean checkout to GDS, `signoff run` on all four configurations (the partitions side by side, then each top alone), then the own checks on the frozen and the ECO layouts and `make check-banned` side by side (run clean-16, `make -j2 signoff THREADS=8`, took 4 h 00 min on this machine); `SIGNOFF_ARGS=--record` records the runs, and each run's log is in `build/signoff-logs/` |
| `make kit-update` | the kit update derived from the installed kit into `build/kit_update/` (banned cells, raised capacitance) |
| `make eco-final-rxl_link`, `make eco-final-agung_rxl` | the kit-update ECO of a level on its frozen final database, in `build/<level>_eco/` (`runs/kit_eco.rst`) |
| `make check-banned` | no banned cell in either ECO layout |
| `make eco-frozen-except` | the partition ECO's `[frozen]` exceptions written into `signoff/rxl_link_eco.toml` from the ECO's changed cells, once for each frozen database |
| `make check-repeat` | the partition, frozen and ECO with its views, built a second time from an empty folder at the checked-out commit (`REPEAT_ROOT`, default `build/repeat`) and compared with `build/` stage by stage; `make repeat-build` and `make repeat-compare` run its two halves (`runs/build_repeat.rst`, not in CI) |
| `make eco-frozen-check` | fails where the exceptions from the ECO's changed cells differ from those committed (`make signoff` runs it) |
| `make prove-mutant91` | the equivalence proof of the partition's surviving mutant (a few minutes, not in CI) |
| `make prove-mutant98` | the proof that the top's control survivor cannot be reached under the token rule (20 minutes, not in CI) |
| `make checks STAGE=final` | the project's own checks (scan shift, four-state reset, SLVT share, channels, port buffers, flat timing, summed IR drop, flit rate after a full buffer, random seeds of the partition bench, asynchronous clears) |
| `make checks ECO=1` | the layout and netlist checks (SLVT share, channels, port buffers, flat timing, summed IR drop, asynchronous clears) on the ECO databases |

`make ci` runs the reference model's tests, `signoff run --only
lock,design,bench,coverage,mutants` on both levels, the partition's flow
through global placement with its constraint checks, the floorplan check,
`signoff run --early` on both levels, and the check of asynchronous clears on
the synthesized top and on its faulty netlist.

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
| register port across `lrst_n` | a window of two `rclk` edges, or three | the port samples `lrst_n` through a synchronizer, so an access that the `lclk` side finished before its reset took effect can still be acknowledged, with its own read data, at the first two `rclk` edges after `lrst_n` falls, and at the third if `lrst_n` fell within a setup time of the first (interface, Resets) |
| release 1.3: SRAM clock gates (commit 9cf3cd4, not in the default build) | partition ECO setup -2.0 ps and hold -1.6 ps on lanes 0 to 3; top port skew 55.1 ps (frozen) and 56.5 ps (ECO) against 47.05 | the early trunk of lanes 0 to 3 is chosen at `SS` alone, and the top's tree is balanced once against the partition's view (`runs/power.rst`); the power targets themselves are met (25.52 and 212.67 mW frozen) |
| `make signoff` from an empty build folder on commit 697ca1f | not run | clean-16 ran on 89d70c2, and only the top ECO's stages from its timing ECO on were built on 697ca1f; the top's build has not been compared with a second build (Status) |
| top port buffers (`agung_rxl:electrical`, `agung_rxl-eco:electrical`) | 4,256 ports | `tool:` the command takes a partition pin as logic; `make check-port-buffers` stands in and passes on the frozen and the ECO layouts; tried again with signoff 1.6d on top-9, top-10, top-11, clean-2, clean-3 (twice), clean-4, clean-6, clean-8, clean-9 (twice), power-1, clean-10, top-12, clean-11, top-13, clean-13, clean-14 and clean-16 (both configurations), same result. Until the command judges these ports, `agung_rxl` is not signed off |

Closed by run clean-16: the partition layout that did not repeat (runs clean-13 and clean-14), by the flow's own cell flipping (commit d0037ee), with both partition configurations signed off on a build that three builds from empty folders repeat.

Closed by run clean-13: the partition ECO's hold miss at `FF` of run
clean-11 (-0.48 ps at `g_lane[15].u_lane.captured[13]`), by the ECO's finer
capture-flop and lane steps (commit 6df4191), and the register port's repair
built and signed off from an empty build folder.

Closed in release 1.2.1: the frozen top's slew and clock slew of run clean-10
(381.1 ps at `wire4004/A` against 320, 64.7 ps at one strip register against
60), by repeaters on the tree's long nets (run top-12, `runs/agung_rxl_cts.rst`).

Closed since release 1.1: the partition's starting utilization (51.5%, met
since commit 615580e by the partition's ABC script that ends after mapping),
the frozen partition's port skew of run clean-8 (the routed lane step, now in
the frozen partition's timing stage too, commit f32556d), and the flavor
swaps' margins, which up to run clean-8 reached the path search in seconds
instead of ps and so picked paths at 0 ps (fixed in commit f32556d; clean-9 is
the first build of both levels with it).
