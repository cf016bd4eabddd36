Agung-RXL design review
=======================

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it, and reviewed again later from the plan
alone. Each row below is a fault that was shown with a concrete case. The
plan was changed as the fix column says, and the last column names the test or
run that covers the case. Results name the bench run or model fault that gives them. Bench results are
from ``signoff run --only bench,mutants`` on both levels, and model results
from ``make model-fault`` (Agung-RXL protocol models). A result marked "open"
has not been run yet.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 20 10

   * - item
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - DR-1
     - 256 flits held behind withheld credits wrap 8-bit flit pointers, so the
       full buffer reads as empty and the link deadlocks.
     - high
     - 9-bit read and write pointers.
     - bench: credits withheld until exactly 256 flits are held, then
       returned; protocol pipeline model.
     - pass: partition ``full_buffer``; buffer model fault 1 caught
   * - DR-2
     - A lone flit written as a half word overwrites the unread other slot of
       its word, because the SRAM has no write mask.
     - high
     - The flit waits in the carry until the other slot has been read.
     - bench: light traffic, then a credit stall to full with the write
       pointer on slot 0 of a word with slot 1 unread; protocol pipeline
       model.
     - pass: partition ``full_buffer``; buffer model fault 2 caught
   * - DR-3
     - Locked bit aligners compare flit data against TS1 and every lane
       counter saturates in run.
     - medium
     - TS1 checks stop at the lane's first EOT symbol.
     - bench (top): a long workload ends with every lane counter read as 0;
       injected TS1 errors before EOT are counted exactly.
     - pass: top ``workload`` and ``errors``
   * - DR-4
     - Good NULLs counted as errors, and no retry-pending state, cause a
       retry livelock at half throughput.
     - high
     - Good NULLs are discarded; one retry per error, then retry-pending.
     - protocol message model; bench: CRC errors in NULL and data flits
       under load.
     - pass: partition ``retry``, top ``errors``; message model fault 1 caught
   * - DR-5
     - A 4-bit TS1 sequence aliases skews of *s* and *s* - 16 at deskew depths
       of 10 to 12.
     - medium
     - 5-bit sequence number (32-word period) and arming only while every
       lane is in the second half of the period.
     - bench: skews of ``DESKEW_DEPTH`` - 2 and - 1 words at several arming
       times.
     - pass at depth 6: partition ``deskew``, top ``errors``
   * - DR-6
     - A lane that slips a bit after training is never recovered, and hunting
       on training data can lock on a false header.
     - high
     - Train, run and down states, hunt time-out, train message, hunting only
       after the end of training.
     - bench: bit slip on one lane in mid-traffic; ``lrst_n`` alone in
       mid-traffic; at every partition run entry, run exactly 6 cycles after
       the fifth EOT symbol is complete on the line; a link held in train
       through 1,000 TS1 words after lock.
     - pass: partition and top ``link_faults``; every partition bench run;
       top ``registers``
   * - DR-7
     - A reset of ``rclk`` alone restores default configuration in ``rclk``
       while the link runs on the old copy.
     - medium
     - Configuration is stored only in ``lclk``.
     - bench (top): ``rrst_n`` alone in mid-traffic, then a read of every
       configuration register in the first cycle after the reset.
     - pass: top ``resets``
   * - DR-8
     - Empty-buffer latency reaches 13 cycles through the SRAM.
     - high
     - Cut-through from the accept stage to the output register.
     - bench: latency at every bit and flit offset pair.
     - pass: worst 10 cycles, partition and top ``latency``
   * - DR-9
     - PHY hold fails at ``FF`` at the top, which has no cells near the
       south edge.
     - medium
     - Partition budgets include the top's wire, clock offset and derate;
       hold delay is built inside the partition.
     - flat timing at ``SS`` and ``FF`` over both levels.
     - open: flat timing not run yet
   * - DR-10
     - The token return closes a loop across the strip in one cycle.
     - medium
     - Accumulators and arbiter at the east end; events move east only.
     - placed timing of the top; bench: ``tk_ready`` low for 1,000 cycles
       under full load.
     - bench pass: top ``link_faults``; placed timing open
   * - DR-11
     - Scan ports of the partitions were planned on two edges.
     - low
     - Partition chains on the north edge, the top's chains on the east.
     - floorplan check of pin sides.
     - pass: floorplan check

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 20 10

   * - item
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - R2-1
     - A replay flit that is corrupted again leaves the receiver in
       retry-pending for ever, since no second retry is requested.
     - high
     - Retry time-out (``LCTRL.RETRY_TIMEOUT``), restarted at each request
       and when the flit aligner locks.
     - bench: corrupted replay; protocol message model.
     - pass: partition ``retry``; message model fault 4 caught
   * - R2-2
     - A transmitter that restarts from 256 tokens after retraining can
       overfill the buffer with 266 flits.
     - high
     - The transmitter keeps its tokens through retraining and starts from
       256 only on a reset message (``tk_train`` with ``tk_retry``).
     - bench: retraining with flits in flight and credits withheld;
       protocol message model.
     - pass: partition ``full_buffer``; message model fault 3 caught
   * - R2-3
     - With 256 unacknowledged flits and an 8-bit ``FRP`` the same message
       stands for two cases that need opposite replies.
     - medium
     - At most 255 unacknowledged flits in the link format.
     - protocol message model.
     - pass: partition ``retry``; message model fault 2 caught
   * - R2-4
     - One corrupted NULL under continuous traffic starts a chain of retries
       at half throughput.
     - high
     - ``MARK`` on the first data flit after a retry request; only a marked
       flit ends retry-pending.
     - bench: one corrupted NULL under continuous traffic; protocol message
       model.
     - pass: partition ``retry``; message model fault 1 caught
   * - R2-5
     - An asynchronously asserted reset sampled as data by
       synchronous-reset flops lets a request flop miss the reset, and a
       write of 0 to address 0 reaches a running link.
     - medium
     - Two plain flops after each reset synchronizer drive every
       synchronous reset.
     - structure of the reset path in the netlist; bench: resets at their
       minimum length in each cycle of a transfer between clocks.
     - pass: top ``resets``, ``random_start``
   * - R2-6
     - A quiet lane seeds its descrambler with zero and the link stays in
       train for ever.
     - medium
     - An all-zero seed is refused, and the train time-out takes the link
       down.
     - bench: constant-zero lane during training.
     - pass: partition ``link_faults``

Closure review
--------------

The two architecture changes of the closure (a reset register beside each
partition's ``rst_n`` pin, and ``vs_credit`` registered at the partition's
pin) were reviewed from the specification and the change alone, with the
credit round trip, the 256-credit bound, credits at reset, the empty-buffer
latency and the reset release order of all eight partitions worked cycle by
cycle. The release order after ``lrst_n`` rises is: slices of links 6 and 7
in cycle 4, links 4 and 5 in cycle 5, links 2 and 3 in cycle 6, links 0 and 1
in cycle 7, each partition one cycle after its slice, so the last partition
leaves reset in cycle 8, within the stated 8 cycles.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 20 10

   * - item
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - R3-1
     - The specification sized the switch's credit pool for a loop of three
       cycles. With the credit register the loop is *k* + 3 cycles for a
       switch that returns a credit *k* cycles after the flit: a switch that
       returns it in the next cycle and holds 6 credits gets 1.33 flits per
       cycle, not 2.
     - high
     - The specification gives the loop as *k* + 3 cycles and the pool as
       2(*k* + 3) credits per link.
     - bench: a switch that returns each credit one cycle after its flit,
       with a pool of 8 credits per link, sustains two flits per cycle;
       with 7 credits it measures 1.600 and fails.
     - pass: partition ``credit_loop``
   * - R3-2
     - The reference model checked the 256-credit bound on the counted
       credits only, so 257 credits given with one still in the port
       register raised no overrun.
     - low
     - The model counts the registered credit with the counted ones.
     - model test ``test_credit_overrun_counts_the_registered_credit``,
       which fails on the model before the fix.
     - pass: ``make test``


Review of the read-wins arbitration
-----------------------------------

After the closure runs, a sweep of the partition bench showed the link at
1.895 flits per cycle once the receive buffer had filled behind withheld
credits (``make check-buffer-throughput``). The receive buffer was changed
so that the read wins a same-bank conflict when the output queue would run
dry, and the write waits one cycle in a one-word holding register. That
change was reviewed from the specification and the change alone, on a bench
of the single module (112 runs, with flit order and data, the token count,
the held count and bank use checked every cycle, and three planted faults
caught). Conflicts with the holding register empty and occupied, a half word
while a word is held, cut-through, reset and scan shift with a held word,
and the empty-buffer latency were worked cycle by cycle. No flit was lost,
duplicated or reordered. The sustained rate after filling was 2.000 for token
loops of 4, 16 and 64 cycles and for credit pools of 8 to 16, where the
earlier design gave 1.714, 1.895 and 1.970.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 26 20 10

   * - item
     - failing case
     - severity
     - fix
     - test or run
     - result
   * - R4-1
     - At full rate with a word held, one cycle without credits leaves the
       read behind a held word that must be written, because a new word is
       formed behind it, so a second send is empty. The specification said
       that no read is lost.
     - low
     - The specification says that a gap in arrivals costs no read, and
       names the two cases that still cost one, after which the rate
       returns to two flits per cycle.
     - extra bench ``rxl_link_credit_gap_tb``, test ``held_word``: 384
       trials over credit pools of 8, 12 and 16 and both flit pairings,
       each with the rate measured over 512 cycles from 128 cycles after
       the gap
     - pass: 2.000 in every trial (``signoff run --only coverage``)
   * - R4-2
     - A gap in arrivals while the carry holds an odd flit meets a half word
       and its rewrite, which cannot wait, and one send is empty. This was
       so before the change too.
     - low
     - As R4-1.
     - extra bench ``rxl_link_credit_gap_tb``, test ``odd_carry``: 504
       trials with arrival gaps of 2, 3, 4 and 6 flits, each meeting a flit
       in the carry (modelled from the flits accepted less those sent by
       cut-through), and credit gaps around them
     - pass: 2.000 in every trial (``signoff run --only coverage``)
   * - R4-3
     - The specification said that a word waiting in the holding register
       adds a cycle of latency. A word can wait two cycles, and a flit's
       latency never grows, because the write waits only while the read is
       at least two words behind on the same bank.
     - low
     - The specification says so, and states the 12-cycle bound of the
       empty-buffer latency that it cites.
     - partition and top benches: latency 10 cycles, histogram unchanged
     - pass: ``signoff run --only bench``
   * - R4-4
     - The SRAM's enables and address select and the holding register's
       clock-gate enable now depend on the send decision: 19 levels of
       generic gates where there were 15.
     - medium
     - None in the RTL. The partition's timing at the macro pins is checked
       after routing.
     - partition timing at the macro input pins
     - pass: run clean-9 signed off the partition with the change; in its final timing report the SRAM
       write data path from ``u_rx_buffer.hold_valid`` is the partition's second-worst setup path, at +4.4 ps
   * - R4-5
     - Found by the extra bench. When the two flits of a cycle reach the
       buffer in two cycles (flit offset 8) and the buffer is partly
       filled, a one-cycle gap in arrivals after an even number of accepted
       flits cost one send in about half the trials, and the specification
       said that such a gap costs no read. A trace of the buffer showed the
       second case of R4-2 in every such trial: flits sent by cut-through
       do not move the pointers, so after an odd number of them the carry
       holds a flit at full rate although the accepted count is even. Each
       fill at this offset sends seven flits by cut-through, so the phase
       changes from trial to trial.
     - low
     - The specification says that the carry's phase follows the
       pointers, that is the flits accepted less those sent by
       cut-through. The bench classifies its trials by that count.
     - extra bench ``rxl_link_credit_gap_tb``
     - no fault in the RTL; the bench's classification is corrected


Review of the SRAM clock gate
-----------------------------

A change for release 1.3 passes each SRAM bank's clock through a clock gate
enabled by the bank's chip enable, with its test enable on ``scan_en``
(commit 9cf3cd4). The default build does not take it yet, because the
partition's kit-update ECO missed timing with it (run power-1). The change
was reviewed from the specification and the change alone. The gate and the
macro were simulated against the ungated macro for every combination of
``scan_en``, ``ce_in`` and ``we_in``, and for about 20,000 random cycles with
the enable changing at every point of the cycle. The changed receive buffer
ran beside a copy with the ungated wrapper for 47 seeds (Icarus and
Verilator), and its outputs were compared every cycle, with order,
exactly-once delivery and the token count checked. A gate enabled only on
writes, planted on purpose, differed at cycle 51. The cases worked cycle by
cycle were the release of ``rst_n`` with and without flits in the first
cycle, a reset in mid-traffic, scan shift with ``scan_en`` at 1 and the
return to functional mode, a first burst 3,000 cycles after reset, a half
word held over 2,000 idle cycles, the full buffer with wrapped pointers and
a same-bank conflict with the holding register, and read data used in the
cycle after the read while the bank's clock is gated. No fault was found:
the macro acts only on an edge with ``ce_in`` at 1, and the gate passes
exactly those edges.

The review left one question open, the timing of the gate's enable, which
the flow clocks about 55 ps ahead of the macro. On the partition's global
route database of run power-1 the enable has 148.2 and 129.7 ps of setup
slack at ``SS`` and 141.5 and 142.8 ps of hold slack at ``FF`` (banks 0 and
1), against 201.4 and 183.1 ps of setup at the macro's ``ce_in``.
