# Mutant 91 equivalence proof

Mutant 91 of the sign-off's mutation run forces the CARRY_EMPTY case-item match to 1 in the logic of `writing` only, in the receive buffer (`rtl/link/rxl_rx_buffer.sv`). The mutant then takes the CARRY_EMPTY arm for every carry state except CARRY_HELD. This proof shows that the mutant is equivalent to the design in every reachable state, so no test can kill it. The reason is that carry state 3 is never reached and CARRY_KEPT always has an odd write pointer, where the CARRY_EMPTY arm gives the same `writing` as the default arm.

## Running the proof

You run it from the repository root:

```
make prove-mutant91
```

It is not part of CI. It needs SymbiYosys, Yosys with the slang frontend (`read_slang`), Yices and ABC. The jobs run one after the other and take 4 to 6 minutes in all. Nearly all of it is spent in the two passing miter jobs, which took between 1 and 5 minutes each in different runs.

The run first generates four copies of the buffer from the RTL into `build/formal/mutant91/`, then runs each job and prints its verdict as it goes. The run fails if a job's verdict differs from the expected one, if a job times out (`TIME_LIMIT`, 900 s per job), if `sby` is missing or if the generator cannot apply an edit. Each edit is made by matching the RTL text, which must occur exactly once, so a change to the RTL near an edit stops the run rather than proving something else. You can point the run at another RTL file or build folder with absolute paths, for example `make -C formal/mutant91 prove RTL=/path/to/rxl_rx_buffer.sv OUT=/path/to/build`.

| Copy | Module | Change from the RTL |
|---|---|---|
| design | `rxl_rx_buffer` | none |
| mutant | `rxl_rx_buffer_m91` | `writing` overridden after the case for every carry state except CARRY_HELD |
| misread | `rxl_rx_buffer_misread` | write pointer test of the CARRY_EMPTY arm stuck at 1 |
| check | `rxl_rx_buffer` | invariants, the mutant's `writing` beside the design's, and covers |

Every copy's first line names its generator (`make_copies.py`) and its source. The `.sby` files find the copies through the environment variable `MUTANT91_COPIES`, which the Makefile sets to the build folder, so you must set it yourself to run `sby` by hand.

## Jobs

| Job | Model | Engine | Expected | Shows |
|---|---|---|---|---|
| mutant91_prove | check | abc pdr | PASS | the invariants hold and the mutant's `writing` equals the design's |
| mutant91_kind | check | smtbmc k-induction, depth 3 | PASS | the same by induction |
| mutant91_cover | check | smtbmc cover, depth 40 | PASS | the states that matter are reached, so the assertions are not vacuous |
| misread_prove | check with the pointer test stuck at 1 | abc pdr | FAIL | negative control for the check |
| miter_self_prove | design against design | abc pdr | PASS | the miter's assumptions and comparisons hold for equal copies |
| miter91_prove | design against mutant | abc pdr | PASS | outputs and every write into the staging registers and SRAM banks match |
| miter_misread_prove | design against misread | abc pdr | FAIL | negative control for the miter |

The staging registers and SRAM banks are black boxes (`boxes.sv`) whose outputs become free data. In the miter both copies read the same free data. This is sound because every write into a black box is asserted equal, with its data compared whenever its gate is open. The registers without reset are assumed equal in the first cycle after reset, because the reset edge can still load them from the two copies' different power-up states.

The logs and the solver work folders are kept in the build folder, one per job (`<job>.log` and `<job>/`). A failing job leaves its counterexample in `<job>/engine_0/trace.vcd`.
