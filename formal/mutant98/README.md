# Mutant 98 reachability proof

Mutant 98 of the top's mutation run forces `half_word_room` to 1 in the condition `half_word_room && !hold_valid` of the receive buffer (`rtl/link/rxl_rx_buffer.sv`, the CARRY_HELD arm with no arrival). The mutant then writes the carry as a half word and moves to CARRY_KEPT whenever the carry is held, no flit arrives and the holding register is empty, even with 255 or 256 flits held, where the design keeps the carry because the other slot of the word still holds an unread flit. This proof shows that such a state cannot be reached while the far transmitter keeps the token rule (Agung-RXL specification, section Tokens), so the mutant behaves exactly like the design and no test can kill it.

## Why the state is unreachable

The mutant changes only the outputs of the packing block (`writing`, `write_step`, `next_carry` and `carry_load`). If these equal the design's in every reachable state, the mutant's registers follow the design's cycle by cycle, and neither an output nor a write into a staging register or SRAM bank can differ. The check therefore asserts that the four outputs match, in one copy of the design.

The token rule gives the far transmitter 256 tokens at reset. It spends one for each flit that arrives and gets back the tokens shown on `ret_tokens`. A flit keeps its token until it is sent, so every flit in the buffer is counted once, in one of these places:

| Place | Flits |
|---|---|
| SRAM banks | `held` |
| carry register | 1 while `carry_state` is CARRY_HELD |
| holding register | 2 while `hold_valid` is asserted |
| output queue | `queue_count` |
| read data of the last cycle | `read_count` |

The sum of these (`resident`), the transmitter's tokens and `ret_tokens` is always 256. With the carry held and 255 or more flits in the SRAM, the sum leaves no room for anything else, so `held` is exactly 255, the queue and read data are empty and no token is out. The cycle before such a state had flits held and an empty queue, so it wanted a read, and it made none. A read is refused only when a write wins a bank conflict. The holding register was empty in that cycle as well, so the winning write must have been one flit into slot 1 that left the carry held. With 254 flits held before it, that write goes to the word just before the read's word, which is in the other bank, so there was no conflict.

The check proves the following invariants together with the match of the four outputs, and k-induction closes over 4 cycles with them:

| Invariant | Meaning |
|---|---|
| `tokens + ret_tokens + resident == 256` | the token rule bounds every flit in the buffer |
| `tokens <= 256` | no more tokens than at reset |
| `held == write_pointer - read_pointer - 2 hold_valid` | the SRAM count matches the pointers |
| `held <= 256` | the SRAM never overfills |
| `carry_state != 3` | state 3 is never reached |
| CARRY_HELD implies an even write pointer | the held flit goes to slot 0 of the next word |
| CARRY_KEPT implies an odd write pointer | the kept copy is slot 0 of the word being filled |
| `stream_count <= 3`, `read_count != 3`, `ret_tokens != 3` | bounds of the queue, the read and the returned tokens |

## Model

The staging registers and SRAM banks are black boxes (`boxes.sv` of the mutant 91 proof) whose outputs become free data, so the flit contents are unconstrained. `accept_valid`, `vs_credit`, `scan_en` and reset are free inputs. The token counter is added to the check copy. Returned tokens can be spent in the same cycle in which `ret_tokens` shows them, which is faster than any real token loop, so the assumption `arrivals <= tokens + ret_tokens` allows every legal arrival pattern. Assertions and the assumption apply only after the first reset and never in a reset cycle.

The generator `make_check.py` reads the RTL and writes `check_rx_buffer.sv` into the build folder. It takes the packing block of the RTL, renames its four outputs with the suffix `_mutant`, sets the half-word room test to `1'b1` and adds this block with the checks at the end of the module. The mutant therefore follows the RTL when the packing block changes. Every edit is made by matching RTL text that must occur exactly once, so the run stops when the RTL no longer matches rather than proving something else. The copy's first line names the generator and its source. The defines files select the assertions of each job.

| Define | Effect |
|---|---|
| `TOKEN_RULE` | assumes `arrivals <= tokens + ret_tokens` |
| `MUTANT_MATCH` | asserts the mutant's four packing outputs equal the design's |
| `INVARIANTS` | asserts the invariants above |
| `FULL_LIMIT` | asserts fewer than 256 flits in the buffer |
| `NEAR_STATE` | asserts that the carry is never held with no arrival, an empty holding register and 254 flits held |

## Running the proof

You run it from the repository root:

```
make prove-mutant98
```

It is not part of CI. It needs SymbiYosys, Yosys with the slang frontend (`read_slang`), Yices and ABC. The jobs run one after the other and take about 20 minutes in all. Most of it is spent in PDR on the full check (`mutant98_prove`), which took between 13 and 22 minutes in different runs.

The run first generates the check copy into `build/formal/mutant98/`, then runs each job and prints its verdict as it goes. The run fails if a job's verdict differs from the expected one, if a job times out (900 s per job and 2400 s for `mutant98_prove`), if `sby` is missing or if the generator cannot apply an edit. You can point the run at another RTL file or build folder with absolute paths, for example `make -C formal/mutant98 prove RTL=/path/to/rxl_rx_buffer.sv OUT=/path/to/build`. The `.sby` files find the copy through the environment variable `MUTANT98_COPIES`, which the Makefile sets to the build folder, so you must set it yourself to run `sby` by hand.

## Jobs

| Job | Defines | Engine | Expected | Shows |
|---|---|---|---|---|
| mutant98_kind | token rule, mutant match, invariants | smtbmc k-induction, depth 4 | PASS | the mutant matches the design in every reachable state |
| no_protocol_prove | mutant match | abc pdr | FAIL | without the token rule the buffer overfills and the mutant differs, so the check can fail |
| full_limit_bmc | token rule, full limit | abc bmc3, depth 200 | FAIL | the token rule still lets the buffer fill to 256 flits |
| near_state_bmc | token rule, near state | abc bmc3, depth 200 | FAIL | the state one flit short of the mutant's is reached, so the assumption is no tighter than the protocol |
| mutant98_prove | token rule, mutant match, invariants | abc pdr | PASS | the same proof as mutant98_kind by a second engine |

The three controls fail by reaching their state with a counterexample, which is left in `<job>/engine_0/trace.vcd` in the build folder beside the job's log (`<job>.log`). PDR on the mutant match alone, without the invariants, did not finish in 25 minutes, so the invariants are asserted in both proof jobs.

## Results

The whole run took 20 min 27 s and used SBY 0.68 and Yosys 0.69 on RTL with SHA-256 `37b288020b2e96cd0496128631d82ee88133bff8592983c22d8b8b639cc71070`.

| Job | Verdict | Step | Time |
|---|---|---|---|
| mutant98_kind | PASS, basecase and induction | | 1 s |
| no_protocol_prove | FAIL, mutant match | 160 | 9 s |
| full_limit_bmc | FAIL, 256 flits in the buffer | 129 | 54 s |
| near_state_bmc | FAIL, 254 flits held with the carry held | 131 | 381 s |
| mutant98_prove | PASS | | 782 s |

The length of the PDR counterexample varies between runs (step 140 in another run of `no_protocol_prove`). In the counterexample above the buffer ends with 256 flits held, the carry held, no arrival, an empty holding register and three flits in the queue, where the mutant writes the half word and the design does not.

The check was also run on a copy of the RTL whose room test is `held < 254`, which makes the mutant differ at 254 flits held, a state that `near_state_bmc` shows is reached. There `mutant98_kind` ends with its induction step failing (verdict UNKNOWN) and the run stops, and a bounded run of the same check reaches a mismatch of `writing`, `write_step` and `next_carry` at step 131 while every invariant holds. The generator refuses RTL that already contains the mutant, because the room test is then not found.
