Protocol model checking
=======================

Two Murphi models cover the parts of Agung-RXL where a fault hides from short
simulations. The link message model holds the retry, token and link-state
exchange between one link and its far transmitter. The buffer pipeline model
holds the receive flit buffer cycle by cycle. Both are scaled down to the
smallest size at which the cases of interest still occur, and rumur explores
every reachable state of each.

Running the models
------------------

You need rumur (Debian package ``rumur``) and a C compiler. From the
repository root, run::

   make model

This generates, compiles and runs both verifiers with 4 threads. The target
fails if either model reports an error, does not finish within 300 s, or
cannot be built. Every run leaves the generated model, the C verifier, the
binary and the log in ``build/model``.

To confirm that the models still catch the faults they were built for, run::

   make model-fault

Each fault is planted through the constant ``FAULT`` at the top of the model
(0 is the design as specified). A fault run passes only if the checker stops
with the expected error. Fault runs use one thread, so that you get the same
counterexample every time. To run one fault alone, for example fault 4 of the
message model, run
``make -C formal/murphi ../../build/model/link_messages_fault4.log`` and read
the trace at the end of the log.

Link message model
------------------

``formal/murphi/link_messages.m`` contains one link, its far transmitter and
the token return between them.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - part
     - in the model
   * - far transmitter
     - Tokens, replay window and go-back-N replay from ``tk_rrp`` + 1.
       ``MARK`` on the first data flit after a retry request and after
       training. At most ``MODULUS`` - 1 flits unacknowledged. Tokens and
       window kept through retraining, restart from full tokens and ``FRP``
       0 only on a reset message. Acts on a reset message up to 1 tick after
       taking it. Until then it carries on with its old sequence and any
       training it has begun, and ignores the tokens and ``tk_rrp`` of later
       messages.
   * - wire
     - Data flits in order. Any flit may arrive with a CRC error, a corrupted
       NULL may arrive at any time, and a flit may vanish without a CRC error
       while the receiver is retry-pending (hunting).
   * - receiver
     - The accept and retry-pending table of the specification, section
       Sequence and replay. The retry time-out is an event allowed while
       retry-pending, in every link state.
   * - receive buffer
     - A count of flits, which leave for the switch at any time.
   * - token return
     - Accumulator (tokens, flags, accepted since the last message) and a
       queue of 2 messages standing for the skid buffer and ``tk_ready``.
       Each message carries tokens, ``tk_rrp`` and flags.
   * - link states
     - Run and down (down and train together). The link can go down at any
       time, a train time-out asks for training again, and training completes
       once both sides train and the wire is empty. A link that sees its
       partner train while in run goes down by hunting time-out.
   * - reset
     - ``lrst_n`` at any time: empty buffer, expected ``FRP`` 0, reset
       message. Once the reset message has been taken, the link stays in
       down for 2 ticks and then asks for a train message.

Each flit also carries a sequence number modulo 2 x ``MODULUS`` that no
decision of the receiver reads. The checker uses it to tell a replayed or
stale flit from the expected one with the same ``FRP``. A flit also records
whether it was sent before the partner acted on the latest reset message.

Time is counted only where the reset depends on it. The event "time passes"
ages the partner's pending reset and counts down the link's wait, and it
cannot occur while the partner is at the end of its delay. A wait of 2 ticks
against a delay of 1 therefore stands for the 2,048 cycles that exceed the
partner's 1,000 and the line delay. Every other event is untimed, and the
partner acts on train and retry messages when it takes them. A version that
also delayed train messages, without a bound, found no safety error in
40,030,000 states, but its liveness check would not fit in the time limit,
so it is not kept.

======================================  =============  ==========
quantity                                design         model
======================================  =============  ==========
``FRP`` modulus                         256            4
unacknowledged flits, at most           255            3
buffer size and initial tokens          256            4
flits on the wire                       many           2
messages after the accumulator          2 and wire     2
partner's delay on a reset message      1,000 cycles   1 tick
link's wait after the reset message     2,048 cycles   2 ticks
======================================  =============  ==========

The model has two phases. Until the event "faults stop", flits can be corrupted
or lost, and the link can go down, time out in training or be reset. A retry
time-out may also come early. After that event none of these happen, and the
retry time-out fires only once the replay has come and gone, as a time-out
longer than the round trip would.

The checks:

* every accepted flit is the next in sequence, so none is lost, repeated or
  taken out of order;
* no flit sent before the partner acted on the latest reset message is
  accepted (invariant "no flit accepted from before the partner acted on the
  reset");
* the buffer never takes a flit when full;
* token conservation: the transmitter's tokens, the flits sent and not
  accepted, the flits in the buffer and the tokens in the accumulator and the
  queue always add up to the buffer size;
* the replay window never exceeds its limit and always contains the
  receiver's expected flit;
* a message with more tokens than the buffer size, or a ``tk_rrp`` beyond the
  last flit sent, is an error;
* no deadlock (rumur's check, no state without a move that changes it);
* progress: from every state the link can drain, return every token and
  accept further flits (liveness property "link drains and returns every
  token at sequence 1");
* after faults stop, at most 2 retries are requested;
* a partner that acts on the reset message at once still trains with the
  link and has a flit accepted (cover property "link trains after a partner
  that acted on the reset at once").

The model leaves out the other seven links and the round-robin arbiter, which
appear only as an arbitrary delay before a grant. Flits are handled one at a
time in slot order, time-outs are events without a count, training is a
single event, and good NULL flits are left out because they only add delay.
A corrupted header that passes the CRC is not covered. The switch's credits
appear only as the arbitrary time at which a flit leaves the buffer, because
a credit counter adds no behaviour here. A run with a one-credit counter gave
the same result with 18,780,284 states in about 190 s. The pipeline model counts
credits cycle by cycle.

Buffer pipeline model
---------------------

``formal/murphi/buffer_pipeline.m`` contains the receive flit buffer. One
rule is one ``lclk`` cycle, with the number of accepted flits (0 to 2) and of
new credits (0 to 2) as free choices. The far transmitter's tokens bound the
accepted flits, and a freed token can be used again in the next cycle, the
most demanding case.

======================================  =============  ==========
quantity                                design         model
======================================  =============  ==========
SRAM flits                              256            8
words per bank                          64             2
pointer width, bits                     9              4
output queue, flits                     3              3
holding register, words                 1              1
flits in and out per cycle              2              2
credits held, at most                   256            8
======================================  =============  ==========

Each flit is tagged with its place in the order in which the switch must see
it. The checks:

* every flit on ``vs_flit`` is the next one, so none is lost, repeated,
  reordered or replaced by data that was never written;
* no word write overwrites an unread flit, and the output queue never
  overflows;
* the SRAM never holds more than its capacity, and the pointers account for
  every flit inside;
* no deadlock;
* once the input stops, every flit inside still reaches the switch
  (liveness property "buffer drains").

The model checks both places where a flit could free its token. One start
state frees it when the flit is sent on ``vs_flit``, the other when the flit
is read from the SRAM. It leaves out the header check, since any pattern of
accepted flits within the tokens is allowed, and it leaves out reset,
payload bits, throughput and latency.

Buffer cycle rules
~~~~~~~~~~~~~~~~~~

The model fixes these rules, which the buffer RTL must follow.

Flit position *p* counts flits written to the SRAM, modulo 512. It selects
word (*p* div 2) mod 128, slot *p* mod 2, bank word mod 2 and address word
div 2. The SRAM holds (write pointer - read pointer) mod 512 flits. Flits
that cut through take no position.

The carry has three states: empty, held (a flit at the write pointer, even,
not yet written) and kept (a copy of the flit at write pointer - 1, written
as a half word). At most one word is written per cycle:

.. list-table::
   :header-rows: 1
   :widths: 22 14 64

   * - carry
     - accepted
     - write, next carry state
   * - empty, pointer even
     - 1
     - no write, held
   * - empty, pointer even
     - 2
     - whole word, empty
   * - empty, pointer odd
     - 1 or 2
     - the first flit alone into slot 1 (slot 0 has been read), pointer + 1;
       a second flit goes to held
   * - held
     - 0
     - half word with the carry in slot 0, pointer + 1, kept; only if the
       SRAM holds at most 254 flits and the holding register is empty,
       otherwise wait
   * - held
     - 1 or 2
     - whole word of carry and first flit, pointer + 2; a second flit goes
       to held
   * - kept
     - 0
     - no write
   * - kept
     - 1 or 2
     - whole word of the kept copy and the first flit, pointer + 1; a second
       flit goes to held

The half-word condition uses the read pointer at the start of the cycle. A
read of the same word in that cycle would lose the bank conflict, so it
cannot free the slot in time. The kept copy is dropped when the read pointer
reaches the write pointer, because its flit has then been read. The buffer
then counts as empty again, and cut-through resumes.

The write pointer moves on when a word is formed. A whole word (the rows
that step the pointer by 2) can wait one cycle in the holding register, and
the SRAM holds the flits between the read pointer and the write pointer less
those of a held word.

The read side reads the word at the read pointer when the SRAM is not empty.
It takes one flit when the read pointer is odd or when only the half-written
flit is left, and two otherwise. The read is wanted only if the flits left in
the queue after this cycle's output, plus the flits read, fit in the 3-flit
queue. When a wanted read and the word to be written (the held word first,
otherwise the one formed in this cycle) are on the same bank, the read wins
if fewer than 2 flits are left in the queue and the word can wait: a whole
word with the holding register empty, or a held word with no new word formed
behind it. Otherwise the write wins and the read waits. A held word that does
not wait is written, and a new whole word takes its place. The read pointer
moves on when the read is made. The macro's output is valid in the next cycle
and joins the output stream behind the queue.

In each cycle the output register takes up to two flits from the queue and
then the read data, one credit each, and the rest go into the queue.
Cut-through takes the accepted flits straight to the output register when the
queue, the read data, the SRAM, the holding register and the carry are all
empty, and only if the credits held cover every flit accepted in that cycle.
Otherwise all of them go to the write side.

With these rules, a whole word reaches ``vs_flit`` 2 cycles later than by
cut-through, and a lone flit that waits in the carry 3 cycles later. Each
bank conflict adds a cycle to the side that waits. The model does not check
these figures.

Results
-------

Both models were run with rumur v2025.02.02 with 4 threads, and the fault
runs with 1 thread. The message model took 167 s and 178 s in two runs on
the same machine, against the limit of 300 s, and its fault 6 run takes
about 90 s.

============================  ============  ===========  ======  ==========
run                           states        rules        time    result
============================  ============  ===========  ======  ==========
link message model            14,120,229    73,377,647   178 s   no error
buffer pipeline model         18,544        111,960      1 s     no error
============================  ============  ===========  ======  ==========

At 16 flits the pipeline model gives the same result with 104,416 states in
12 s on one thread. With a bound of one retry after faults stop, the message model fails,
because duplicates of an early time-out's replay are still in flight.

Counterexamples
~~~~~~~~~~~~~~~

Each planted fault gives the counterexample below. The design review items
are those of the Agung-RXL design review.

.. list-table::
   :header-rows: 1
   :widths: 6 22 12 60

   * - fault
     - planted fault
     - item
     - counterexample
   * - message 1
     - receiver ignores ``MARK``
     - R2-4, DR-4
     - After faults stop, an original flit ends retry-pending and its replay
       behind it is out of order again. One retry per flit accepted, for
       ever (invariant "retries settle after faults stop").
   * - message 2
     - window of 4 flits
     - R2-3
     - Flits 0 to 3 are accepted, so the receiver expects ``FRP`` 0 again. A
       stale retry makes the transmitter replay flit 0 with ``MARK``, and
       the receiver accepts it as flit 4 ("accepted flit is not the next in
       sequence").
   * - message 3
     - tokens reloaded on a train message
     - R2-2
     - One flit is on the wire when the link goes down. The transmitter takes
       the train message and holds 4 tokens with one flit outstanding
       (invariant "token conservation").
   * - message 4
     - no retry time-out
     - R2-1
     - The link enters run retry-pending, and the first flit after training,
       which carries ``MARK``, arrives with a CRC error. Every later flit is
       discarded, and the window fills ("deadlock").
   * - message 5
     - retry and train flags both set
     - new
     - A retry time-out sets the retry flag, then the link goes down before
       the message is granted. The message carries both flags and reads as a
       reset, and the transmitter drops the token it returns (invariant
       "token conservation").
   * - message 6
     - link leaves down before its train message is taken
     - new
     - A second train message arrives after the link is up and retrains the
       partner. The link hunts, goes down, sends another train message, and
       the cycle repeats with a retry each time (invariant "retries settle
       after faults stop").
   * - message 7
     - link leaves down before its reset message is taken
     - new
     - After ``lrst_n`` the link trains with a partner that has not yet taken
       the reset message, and a flit from before the reset is accepted
       (invariant "no flit accepted from before the partner acted on the
       reset").
   * - message 8
     - link leaves down once its reset message is taken
     - new
     - The partner takes the reset message while still in its earlier
       training, and the link trains on that training at once. Flit 0 of
       the old sequence is accepted before the partner acts on the reset
       (same invariant).
   * - message 9
     - wait after the reset message of 1 tick, no longer than the
       partner's delay
     - new
     - One tick after the reset message is taken, the link asks for a train
       message while the partner has yet to act. The link trains on the
       old training and accepts flit 0 of the old sequence (same
       invariant).
   * - buffer 1
     - pointers wrap at the capacity
     - DR-1
     - Tokens freed at the SRAM read, no credits, 2 flits per cycle. After 10
       flits, 8 are in the SRAM with both 3-bit pointers at 2, so the full
       SRAM reads as empty (invariant "flits inside are accounted for").
   * - buffer 2
     - no half-word rule
     - DR-2
     - Tokens freed at the SRAM read. The SRAM holds flits 3 to 9, and flit
       10 waits in the carry for word 1, whose slot 3 still holds unread
       flit 3. The half word overwrites flit 3, and junk reaches the switch
       ("flit at the switch holds data never written").
   * - buffer 3
     - read side waits for whole words
     - new
     - A lone flit is written as a half word, and the input stops. The flit
       never leaves ("deadlock").
   * - buffer 4
     - cut-through ignores the carry
     - new
     - Flit 0 waits in the carry for lack of a credit. Flit 1 arrives with a
       credit, cuts through and reaches the switch first ("flit at the
       switch out of order, lost or repeated").
   * - buffer 5
     - held word written at the current write pointer
     - new
     - A whole word waits while word 1 is read, and is then written two
       flits too far on. A later word is written over it before it is read
       ("SRAM write over an unread flit").
   * - buffer 6
     - read wins every conflict while the queue would run dry
     - new
     - Tokens freed at the SRAM read, credits given one or two at a time. A
       word waits, a credit stall fills the queue and the read falls behind,
       and the read then takes the bank from the held word while a new word
       is formed behind it. Two words would have to wait ("holding register
       overflow").

Findings
--------

The models confirm the four answers of the specification:

* the retry time-out ends a retry-pending state that a corrupted replay or
  ``MARK`` flit would leave for ever;
* a transmitter that keeps its tokens through retraining never overfills the
  buffer, and one that reloads them does;
* a window of 255 unacknowledged flits is unambiguous and a window of 256 is
  not;
* the ``MARK`` bit ends the retry chain that a corrupted NULL starts.

The models also gave the rules below, on which the RTL depends. The
specification states items 1, 2, 3 and 5, and the buffer rules of item 6 in
its section Receive flit buffer. Items 4 and 7 are given here only.

#. **Retry and train flags.** The accumulator holds one of four values per
   link: none, retry, train or reset. A train request replaces a pending
   retry, because training already replays with ``MARK``. A retry request is
   dropped while train or reset is pending. ``tk_retry`` and ``tk_train``
   are sent together only for the reset message. Without this rule a retry
   followed by a link down reads as a reset (message fault 5).
#. **Down until the message is taken.** A link leaves down only after its
   train message has been taken (``tk_valid`` and ``tk_ready``). The top
   can hold the partition's ``cfg_enable`` at 0 while the link's
   accumulator or the skid buffer holds a train or reset flag for it.
   Without the rule, a late train message retrains a running link for ever
   (message fault 6). After the reset message has been taken, the link
   must stay in down for longer than the partner's delay in acting on it
   plus the line delay, and then ask for a train message. The partner may
   still be in a training begun for an earlier message, and a link that
   trains on it accepts flits of the old sequence (message faults 7, 8 and
   9). The model delays only the reset message, and the partner's delay on
   a train message is not checked.
#. **Silent loss only while retry-pending.** A flit may be discarded without
   a CRC failure only while the receiver is retry-pending. Hunting follows
   failing headers, which request a retry, or the start of run, which is
   retry-pending, so the design keeps this. If a flit were lost silently
   outside retry-pending, the checker finds a deadlock once the
   transmitter's window is full, because nothing asks for the replay.
#. **Retry time-out.** The retry time-out must be longer than the round trip
   of a retry message and its replay. An earlier time-out sends duplicate
   replays, each of which costs another retry. The time-out may run in
   every link state. The specification and the interface give it as
   (``LCTRL.RETRY_TIMEOUT`` + 1) x 16 cycles, and the train time-out as
   (``LCTRL.TRAIN_TIMEOUT`` + 1) x 256 cycles, so that a value of 0 is not a
   zero time-out, and the design counts both so.
#. **Where a token is freed.** A token returns when its flit is loaded into
   the ``vs_flit`` register, so ``ret_tokens`` is the number of ``vs_valid``
   bits. The queue, the read data and the carry then hold some of the 256
   flits, and the SRAM never holds more than 254 (checked at 8 and 16 flits,
   always the capacity less 2). The full SRAM of DR-1 and the half-word case
   of DR-2 then cannot occur, and the bench tests for them cannot reach
   their target state. The 9-bit pointers and the half-word rule are kept
   anyway. If tokens were freed at the SRAM read, both cases would occur and
   both rules would be needed (buffer faults 1 and 2).
#. **Buffer cycle rules.** The rules in the section Buffer cycle rules above
   are those the model was checked with: the three carry states, the
   half-word condition on the read pointer at the start of the cycle,
   dropping the kept copy once its flit is read, reading a half-written word
   (buffer fault 3), the queue space test before a read, the held word's
   own pointer and the single word of holding (buffer faults 5 and 6), and
   cut-through only when the carry is empty (buffer fault 4) and the credits
   cover every accepted flit.
#. **Read data path.** The macro's read data feeds the output register
   directly in the cycle after the read, behind the queue. This is a timing
   path from the macro (218 ps clock to output) through the queue selection
   to the ``vs_flit`` register. With an extra register stage, a lone flit
   would take 4 cycles more than by cut-through, not 3.
