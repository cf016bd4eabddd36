Agung-RXL specification
=======================

Agung-RXL is the link receive layer of the memory cube's logic die. It takes
eight 16-lane links from their PHYs at the south edge, descrambles, bit-aligns
and deskews each lane, cuts the lane streams into 128-bit flits, checks each
flit header, keeps the flits in SRAM and hands them to the vault switch at the
north edge. Freed buffer space, the last accepted flit pointer and retry and
retrain requests go back to the link transmit block over the token return port.

The block is built as two levels. The partition ``rxl_link`` holds one link and
is hardened once and placed eight times (``u_link0`` in the west to
``u_link7`` in the east). The top ``agung_rxl`` holds the eight partitions and
a strip of shared logic along the north edge: error counters, configuration,
the register port and the token return.

The ports and registers are given in the interface description (Agung-RXL
interface). This document gives the function, the pipeline, the clocks, the
floorplan and the budgets.

Link format
-----------

Each link has 16 lanes at 17 Gb/s. The PHY delivers 16 bits per lane per
``lclk`` cycle on ``phy_rxd``. Bit 0 of a lane word is the earliest in time.
A bit time is one bit on every lane. One cycle carries 16 bit times.

Lane striping
~~~~~~~~~~~~~

Flit bit *i* travels on lane *i* mod 16 at bit time *i* div 16 of the flit, so
a flit takes 8 bit times and one cycle carries two flits. Flits follow each
other with no gap.

Scrambling
~~~~~~~~~~

Every lane is scrambled on its own with the sequence *s* of the polynomial
x^15 + x^14 + 1, that is s[n] = s[n-14] XOR s[n-15]. The transmitter sends
d[n] XOR s[n], and the receiver recovers d[n] by the same XOR. The receiver
does not know the transmitter's state: it loads it from the line
(polynomial synchronization) during training, while the transmitter sends
scrambled zeros and every received bit is a bit of *s*.

An all-zero state produces only zeros, so the receiver never accepts it as a
seed. A lane whose PHY delivers constant zeros therefore never completes
scrambler synchronization.

Training
~~~~~~~~

All lanes of a link train together. The transmitter sends, after scrambling:

#. at least 32 words of zeros on every lane;
#. TS1 symbols, one 16-bit symbol per lane per word, with a sequence number
   that counts from 0 to 31 and wraps, for at least 96 words and for at least
   64 words after the receiver's ``phy_lock`` bits are all set, so that the
   deskew FIFOs see a sequence number 0 after arming;
#. 8 end-of-training (EOT) symbols on every lane;
#. from 0 to 15 bit times of zeros, then flits back to back.

The symbols, in lane bit order (bit 0 first in time):

============  ======================  =========================================
symbol        value                   use
============  ======================  =========================================
TS1           ``16'hB380 | seq``      bits 4:0 carry the sequence number, bits
                                      15:5 the fixed pattern ``11'h59C``
EOT           ``16'hC3A5``            end of training
============  ======================  =========================================

The TS1 pattern matches at no other offset of two consecutive TS1 symbols,
and neither a TS1 followed by an EOT nor two EOT symbols contain the pattern at
any offset but the TS1 symbol's own. The reference model's tests check this.

The transmitter restarts training at step 1 whenever it receives a train
message on the token return.

Flit
~~~~

A flit has 128 bits. The header is in bits 63:0 and the payload in bits
127:64.

=========  ==========  ========================================================
bits       field       meaning
=========  ==========  ========================================================
7:0        ``FRP``     forward retry pointer, counts flits modulo 256
8          ``DATA``    1 for a data flit, 0 for a NULL flit
9          ``MARK``    1 on the first data flit sent after a retry request or
                       after retraining
47:10      ``TAG``     passed to the vault switch unchanged
63:48      ``CRC``     CRC-16 of bits 47:0
127:64     payload     passed to the vault switch unchanged
=========  ==========  ========================================================

The CRC uses the polynomial x^16 + x^12 + x^5 + 1 with the register set to
``16'hFFFF``. Bits 0 to 47 are shifted in, in that order, each into the
register's most significant end: the feedback is register bit 15 XOR the data
bit, the register shifts left by one, and ``16'h1021`` is XORed in when the
feedback is 1. There is no final inversion. Register bit *k* is sent as flit bit
48 + *k*. A flit of all zeros fails the check.

Sequence and replay
~~~~~~~~~~~~~~~~~~~

The receiver holds the expected ``FRP`` (``16'h0`` after reset, 8 bits) and a
retry-pending flag. It takes the two flits of a cycle in order, slot 0 first,
and treats each by the first row that applies:

=====================================================  =========================
flit                                                   action
=====================================================  =========================
CRC fails, not retry-pending                           request a retry, enter
                                                       retry-pending
CRC fails, retry-pending                               discard
NULL                                                   discard
data, ``FRP`` expected, not retry-pending              accept
data, ``FRP`` expected, retry-pending, ``MARK`` = 1    accept, leave retry-pending
data, any other case, not retry-pending                request a retry, enter
                                                       retry-pending
data, any other case, retry-pending                    discard
=====================================================  =========================

An accepted flit is written to the receive buffer, and the expected ``FRP``
advances by one. The last accepted ``FRP`` (the expected one less one) is
reported as ``tk_rrp``. At most one retry is requested per cycle.

A request that is lost, or a replay that is corrupted again, must not leave the
receiver in retry-pending for ever. While retry-pending, a timer counts cycles,
and when it reaches the retry time-out ((``LCTRL.RETRY_TIMEOUT`` + 1) x 16
cycles) another retry is requested. The timer counts only while the flit
aligner is locked, and restarts at each request and when the flit aligner
locks. A time-out that expires in the cycle in which a ``MARK`` flit ends
retry-pending still requests a retry. An idle link can also stay
retry-pending, with a retry at each time-out, until the next data flit, which
carries ``MARK``. This happens when the retry of a lock reaches the partner
after the first marked flit after training has been accepted.

The transmitter rules that the receiver relies on:

* every data flit costs one token when first sent, and a replay costs none;
* at most 255 data flits are sent and not yet acknowledged by ``tk_rrp``, so
  the expected ``FRP`` cannot come round again before the replay (with 256,
  a lost NULL and 256 accepted flits give the same message as a first flit
  lost and 255 discarded);
* on a retry request, the transmitter replays from ``tk_rrp`` + 1 and sets
  ``MARK`` on the first data flit of the replay;
* after training, the transmitter sets ``MARK`` on its first data flit;
* the transmitter keeps its token count through retraining, and starts again
  from 256 tokens, ``FRP`` 0 and an empty replay window only on a reset
  message (``tk_train`` and ``tk_retry`` together).

Without the ``MARK`` bit a single corrupted NULL can start a chain of retries
under continuous traffic: the first transmission of the expected flit ends
retry-pending, and the replay that follows is out of order again.

Tokens
~~~~~~

Each data flit returns one token, once, in the cycle in which it is loaded
into the ``vs_flit`` register. The far
transmitter starts with 256 tokens per link and the buffer holds 256 flits, so
the buffer cannot overflow while the transmitter keeps the rules above.
Tokens are returned in every link state, also while the link is down or
training, because the buffer drains in every state.

Link states
-----------

Each link has three states, reported in ``LSTATUS.STATE``.

=========  ===================================================================
state      behaviour
=========  ===================================================================
down       ``phy_lock`` is 0, the lane units and the flit aligner are held
           cleared, the buffer drains. In the 16th cycle of down, or
           once ``LCTRL.ENABLE`` is 1 if that is later, the link asks for
           a train message (``ret_train`` follows one cycle later) and
           waits until the message has been taken on the token return
           port. Then train. After a reset the first message taken is the
           reset message, and the link stays in down for 2,048 cycles
           more before it asks for a train message again.
train      the lanes synchronize, lock, deskew and wait for the end of
           training. Ends in run, or in down after the train time-out
           ((``LCTRL.TRAIN_TIMEOUT`` + 1) x 256 cycles).
run        the flit aligner hunts and locks, flits are checked and accepted.
           Ends in down when hunting lasts 512 cycles, or on a retrain request
           (``LCTRL.RETRAIN``) or when ``LCTRL.ENABLE`` is cleared.
=========  ===================================================================

The train message (``tk_train``) is sent at the end of down, and the link
leaves down only once the message has been taken, so that the partner
restarts training just as the receiver starts to look for its zeros. A partner
that trained while the link was held down would otherwise send TS1 symbols,
on which no lane can seed. A link that left down before its message was taken
could also be sent back to training by that late message after it had
trained, again and again while ``tk_ready`` is slow. The partner must start
its training zeros within 1,000 cycles of taking a train message.

Until it acts on the reset message, the partner may still be sending a
training that it began for an earlier train message, and the flits after it
continue its old sequence. The link therefore does not train on the reset
message itself. It waits 2,048 cycles after the message has been taken, which
covers the partner's 1,000 cycles and the delay of the line, and then asks for
a train message. Whatever it trains on after that message has been taken was
sent after the partner had acted on the reset message. A partner that acted at
once is sending TS1 symbols by then, on which no lane seeds, and restarts with
zeros for the new train message. The expected ``FRP`` and the buffer's contents are
kept through down and train, so the partner's replay after training continues
the sequence. Retry-pending is cleared in down.

The link enters retry-pending whenever the flit aligner starts to hunt, also
when the link enters run, and
requests one retry whenever the aligner locks, so that the partner replays
every flit that is not acknowledged, also a burst that passed while the
aligner was hunting. The replay starts with a marked flit. Flits are therefore
lost silently only while retry-pending. Otherwise a window filled with flits
lost during a hunt would leave the partner with nothing to send but NULLs,
and no unexpected ``FRP`` would ever request the replay.

After ``lrst_n`` every link starts in down. The top's accumulator of each link
then holds a reset message (``tk_train`` and ``tk_retry`` both 1), which tells
the partner to start again from 256 tokens and ``FRP`` 0, and sends it when
the link first asks for a train message, in place of that message.

Partition ``rxl_link``
----------------------

All logic of the partition runs on ``lclk``. The reset ``rst_n`` is
synchronous and comes registered from the top. The pipeline, with the stage
registers named by the unit that writes them:

======================  ======  ==================================================
unit                    cycles  registers
======================  ======  ==================================================
input capture           1       16 x 16 capture flops beside the PHY pins
descrambler             1       descrambled word, 15-bit state per lane
bit aligner             1       aligned symbol per lane (16:1 select of a
                                32-bit window)
deskew FIFO             2       ``DESKEW_DEPTH`` words per lane, read register
flit select             1       flit pair (256 bits), 16:1 select
header check, accept    1       accepted flits with their slot
cut-through to output   1       ``vs_flit`` and ``vs_valid``
======================  ======  ==================================================

Input capture and descrambler
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The capture flops take ``phy_rxd`` every cycle. Each lane's descrambler has
three states:

* seed: the state is loaded from the 15 latest received bits. A word whose
  last 15 bits are all zero is not taken. The next state is check.
* check: each received word is descrambled. Four words of zeros in a row move
  the lane to run. A word that is not zero returns the lane to seed, and is
  not used as the seed. It is a descrambler check failure, and counts a lane
  error, only when at least one word of zeros came before it in check. A seed
  taken from a partner's flits or TS1 symbols fails on its first word, so
  waiting for the partner's zeros counts no error.
* run: every word is descrambled and passed on, until the link goes down.
  Outside run the descrambler passes zeros, so the bit aligner cannot lock on
  seed or check words.

The state advances 16 steps per cycle: the next 16 sequence bits follow from
the 15 held ones, and the new state is the last 15 of them.

Bit aligner
~~~~~~~~~~~

The aligner keeps the last two descrambled words as a 32-bit window, the older
word in bits 15:0. At offset *o* (0 to 15) the candidate symbol is window bits
*o* + 15 to *o*. In every cycle all 16 offsets are compared with the TS1
pattern (candidate bits 15:5). The lane locks when the same offset, the lowest
that matches, has matched in 4 cycles in a row. The locked offset then selects
the lane's symbol every cycle, and ``phy_lock`` for the lane is set.

After lock and until the lane sees its first EOT symbol, each symbol must be a
TS1 whose sequence number is one more (modulo 32) than the one before, or an
EOT. The expected number is loaded at lock and advances every cycle, so one
bad symbol counts one lane error. Anything else is a TS1 mismatch and counts a lane error. After the first
EOT the lane checks nothing more until the link goes down.

Deskew FIFO
~~~~~~~~~~~

Each lane has a FIFO of ``DESKEW_DEPTH`` words of 16 bits in clock-gated flops
(one clock gate per word). The link arms the FIFOs in the first cycle in which
all 16 lanes are locked and every lane's symbol is a TS1 with a sequence number
from 16 to 31. With a skew of at most ``DESKEW_DEPTH`` - 2 words (10 at the
most), all lanes are then in the same 32-word period, so they all align on the
same word.

After arming, each lane writes its next TS1 symbol with sequence number 0 to
address 0, and from then on writes every symbol, one address further each
cycle, modulo ``DESKEW_DEPTH``. In the cycle after the last lane has written
address 0, one read pointer for the link starts at 0 and advances every
cycle. Copies of the read pointer sit in every lane, to keep the read selects
local.

A lane that writes its ``DESKEW_DEPTH`` - 1'th word after its sequence-0
symbol while another lane has not written its own in an earlier cycle has
overflowed, since
its next write would overwrite address 0 before it is read. Each such lane
counts a lane error and the link goes down. The tolerated skew is therefore
``DESKEW_DEPTH`` - 2 words. Note that the skew is counted between the lanes
after bit alignment, so it includes the up to 15 bit times of the alignment.

The read pointer reads address 0 in the cycle after the last sequence-0
write, and the read register holds the word one cycle later. Training ends at
the first read word that follows at least 4 read words in which every lane
holds the EOT symbol (the fifth of the eight EOT words). The link is in run
from the next cycle, which is 6 cycles after the fifth EOT symbol is complete
on ``phy_rxd`` in every lane, counted as for latency. A lane in which that
symbol fills one whole word counts one cycle later, since the bit aligner
then selects it from the older word.

Flit aligner
~~~~~~~~~~~~

The flit aligner keeps each lane's last two read words as a 32-bit window and
selects bits *o* + 15 to *o* with the global offset *o* (0 to 15). The selected
bits are a flit pair: bit times *o* to *o* + 7 form flit 0 and bit times *o*
+ 8 to *o* + 15 form flit 1. The offset register is copied into every lane
slice and loaded one cycle ahead of use, so that no single register drives
the 256 select trees.

The header CRC of both flits is checked in the following stage. The aligner:

* hunts: it starts at offset 0 when the link enters run, waits 3 cycles for
  the offset's results, and then locks after 4 cycles in a row in which both
  headers pass. Any failing header moves it to the next offset. The offset
  changes at the end of the failing cycle and the lane copies one cycle later,
  which gives exactly the 3 ignored cycles. Each pair's header results are
  counted one cycle after the pair is checked, so the pair whose headers
  complete the lock and the pair behind it are both discarded, and the
  sequence rules start with the next pair. Hunting for 512 cycles, wait cycles
  included, takes the link down.
* is locked: flits are checked against the sequence rules. 4 cycles in a row in
  which both headers fail send it back to hunting, starting at the locked
  offset with a fresh wait and a fresh 512-cycle count.

While hunting, flits are discarded silently and the retry state is kept.

Receive flit buffer
~~~~~~~~~~~~~~~~~~~

The buffer holds 256 flits in two ``fakeram7_64x256`` banks. A 256-bit word
holds two flits, flit 2*w* in bits 127:0 and 2*w* + 1 in bits 255:128 of word
*w* (modulo 128). Even words are in bank 0 and odd words in bank 1, at address
*w* div 2. The read and write pointers count flits and are 9 bits wide, so 256
flits held is full and not empty.

Accepted flits are packed in order. In each cycle at most one word is written
and one word read. A flit left without a partner waits one cycle in a carry
register. If no partner comes, it is written as a half word and the word is
written again, whole, when the partner arrives. The SRAM has no write mask, so
a half word is never written over a word whose other slot holds an unread
flit: the flit stays in the carry until that slot has been read.

The read side reads words in order into an output queue of at least three
flits, so that it can send two flits per cycle when the read pointer is odd.
When the SRAM, the carry, the holding register and the queue are empty,
accepted flits go straight to the output register (cut-through), behind
nothing, so order holds.

A write and a read to the same bank conflict. The read wins when, without it,
the queue would hold fewer than two flits in the next cycle and the write can
wait. The write then waits one cycle in a one-word holding register. In every
other conflict the write wins and the read waits one cycle. Only a whole word
can wait, so a half word, its rewrite and a slot 1 written alone always win.

================================  =============================================
holding register                  in the cycle
================================  =============================================
empty, read wins the conflict     the new word is loaded, and nothing is
                                  written
occupied, new word formed         the held word is written and the new word is
                                  loaded
occupied, no new word             the held word is written, or waits again if
                                  the read wins
================================  =============================================

A held word is always written when a new word is formed behind it, so one word
of holding is enough. A half word is written only while the holding register
is empty.

At full rate both pointers advance one word per cycle, and the write and the
read take alternate banks while the pointers are an odd number of words
apart. A cycle in which only one of them advances, such as a gap in arrivals,
puts them on the same bank. The read then wins, and the write that waits sets
the banks alternating again, so a gap in arrivals costs no read. The next gap
in arrivals empties the holding register without a conflict. Two cases still
cost one read. A pause on the read side while a word is held (a cycle without
credits) meets a held word that must be written because a new word is formed
behind it. A gap in arrivals while the carry holds an odd flit meets a half
word and its rewrite, which cannot wait. At full rate the carry holds a flit
in every cycle when the pairs reach the SRAM at an odd write pointer. Flits
sent by cut-through do not move the pointers, and a drain leaves them where
they were, so this follows the parity of the pointers, that is of the flits
accepted less those sent by cut-through, and not of the flits accepted. It
lasts until a cycle with a single arrival. Either case leaves one send empty, and the
link returns to two flits per cycle, because the empty send leaves its two
credits in stock and its tokens return as a gap that the holding register
absorbs. If the write always won, a
read blocked after the buffer had filled would leave a send empty. Its two
tokens would come back one token loop later as a gap in arrivals, the gap
would block the next read, and the link would settle below two flits per
cycle (1.895 in the partition testbench).

The carry, the holding register and the queue hold only flits whose tokens
have not been returned, so the 256 tokens still bound every flit in the
buffer, and the token and credit rules are unchanged.

Flits leave on ``vs_flit`` and ``vs_valid`` only against credits held: the
switch gives credits on ``vs_credit`` (one per bit per cycle), the partition
counts them, and each flit sent spends one. The credits are registered at the
partition's pin, because the count is too deep to share a cycle with the wire
from the die's port (run top-4), so a credit can be spent from the second
cycle after it is given. A flit spent in cycle *t* is on the pins in cycle
*t* + 1, so a switch that gives its credit back *k* cycles after the flit
arrives closes a loop of *k* + 3 cycles, and needs a pool of 2(*k* + 3)
credits per link to sustain two flits per cycle: 8 credits when it gives each
credit back in the next cycle. Sustained throughput, in and out
together, is two flits per cycle, also once the buffer has filled behind
withheld credits.

Latency
~~~~~~~

Latency is counted in ``lclk`` cycles from the cycle in which the last-arriving
lane word of a flit is on ``phy_rxd`` to the cycle in which the flit is on
``vs_flit`` with its ``vs_valid`` bit, with an empty buffer and credits held.
It must be at most 12 cycles.

========================================  =========
stage                                     cycles
========================================  =========
capture                                   1
descramble                                1
bit align                                 1 or 2
deskew write and read                     2
flit select                               1 or 2
header check and accept                   1
cut-through to the output register        1
top level (unregistered)                  0
total                                     8 to 10
========================================  =========

The bit aligner and the flit aligner each take one cycle more when the flit's
last bits sit in the older word of their window, which the training offsets
decide. Through the SRAM a flit takes up to 3 cycles more, which the 12-cycle
bound does not cover. The holding register adds no latency to a flit: a word
waits there at most two cycles, and only while the read is at least two words
behind it on the same bank, so the word is in the SRAM before the read reaches
it.

Top ``agung_rxl``
-----------------

Link slices
~~~~~~~~~~~

One slice stands in the strip above each partition. It holds:

* the boundary registers of the partition's ``cfg_``, ``sts_``, ``err_`` and
  ``ret_`` signals;
* the link's configuration register ``LCTRL``;
* 16 lane error counters and the CRC error counter, 16 bits each, saturating
  at ``16'hFFFF``, clock-gated;
* a stage of the event path and of the read and write paths.

Token return
~~~~~~~~~~~~

Each slice sends its link's events (tokens freed, the last accepted ``FRP``,
retry and train requests) east, one way only, with a register stage every two
partitions. All eight accumulators sit at the east end, beside the round-robin
arbiter and the two-entry skid buffer that drives the ``tk_`` port, so no path
crosses the strip and comes back in one cycle.

An accumulator holds the tokens freed since its last message (at most 256),
and a request, which is none, retry, train or reset. A train event replaces a
pending retry, and a retry event is dropped while a train or reset is
pending, so that both flags appear together only in the reset message. A link with tokens, a flag, or an accepted flit
since its last message asks for a message. The arbiter grants one link per
cycle, in round-robin order from the link after the last granted one. The
message carries the link number, its tokens, its last accepted ``FRP`` and its
flags, and clears them. Events of the grant cycle go into the next message.
After ``lrst_n`` every accumulator starts with a reset pending, and asks for
no message until its link's first train event arrives. When a message with a
train or reset request is taken at the port, the top tells the link
(``cfg_train_taken``), one stage every two partitions back along the strip,
and the link leaves down, or after the reset message waits in down and asks
again (section Link states).

Register block
~~~~~~~~~~~~~~

The register port runs on ``rclk``. Configuration is stored only in ``lclk``, so
a reset of ``rclk`` alone leaves the links' configuration as it was. A request
is held in ``rclk`` registers, and its request flag crosses to ``lclk`` through a
two-flop synchronizer. The ``lclk`` side sends the address and data west along
the strip, collects the read data from the addressed slice, keeps it in a
holding register with no reset, and raises its acknowledge flag, which crosses
back to ``rclk``. The ``rclk`` side then takes the read data and raises
``rp_ack``. Each crossing is bounded by ``set_max_delay`` of one ``lclk``
period.

An acknowledge that the ``lclk`` side raised just before ``lrst_n`` can still
be in the synchronizer when the reset has undone its access. The ``rclk``
side therefore follows ``lrst_n`` through a two-flop synchronizer of its own,
which samples ``lrst_n`` like data, so that the request flag, ``rp_ack`` and
the read data register always decide on the same settled value. From the edge
at which the synchronizer shows the reset, no request completes until it shows
``lrst_n`` high again and the acknowledge from before the reset has dropped.
The request stays up, and the ``lclk`` side carries it out again once its own
reset has ended.

The synchronizer shows the reset two or three ``rclk`` edges after ``lrst_n``
falls, or not at all for a pulse that spans no ``rclk`` edge, and an acknowledge already in its own synchronizer can complete the
request at those edges (interface, Resets). The read data is then that of the
access that the ``lclk`` side finished before its reset took effect, because
the ``lclk`` side starts no access for 31 cycles after its reset and its
holding register has no reset.

Resets
~~~~~~

Each reset is asserted asynchronously and released through a two-flop
synchronizer in its own domain, which ``test_mode`` bypasses. Two plain flops
follow each synchronizer, and every synchronous reset is driven only from the
last of them. The synchronizer's output can fall at any point of the clock
cycle, and flops that sampled it directly could leave reset on different
edges: a request flop that missed the reset while the address flops took it
would start a write of 0 to address 0.

``lrst_n`` is then pipelined along the strip, one stage every two partitions,
to the slices. Each partition's ``rst_n`` comes from one more register, fixed
in the strip beside the partition's pin, so that every partition has the same
path into its reset budget of 150 ps. Without it, the east pair took its reset
straight from the synchronizer, 208 ps across the east end in run top-4. A
partition therefore leaves reset one cycle after its slice. The pipeline
keeps the length of the reset pulse, so the minimum lengths are unchanged.
They and the outcome of a request that meets a reset are given in the
interface description.

Clocks, scan and clock gating
-----------------------------

==========  =========  =================================================
clock       period     domain
==========  =========  =================================================
``lclk``    941 ps     the partitions, the slices, the token return
``rclk``    8 ns       the register port at the east end
==========  =========  =================================================

The two clocks are asynchronous. Setup uncertainty is 28 ps and hold
uncertainty 8 ps on both.

``lclk`` enters at the north centre. The top's tree is a balanced trunk along
the strip to the eight partition clock pins (north edge, centre) and to the
slices, balanced against each partition's insertion delay, so that the
capture flops of every partition sit at the top's mean arrival within 30 ps.
``rclk`` drives only the register block at the east end.

Scan is full, with synchronous resets, because no ASAP7 scan flop has an
asynchronous reset. Only the reset synchronizers are left out of the chains,
and ``test_mode`` bypasses them. It also holds the input of the register
port's synchronizer of ``lrst_n`` high.
Chains never mix clocks. Each partition has 8
chains, the top 8 on ``lclk`` and one on ``rclk``. ASAP7 scan flops have only
an inverted output, so the chains invert. In mode ``shift`` both clocks run at
10 ns with ``scan_en`` and ``test_mode`` at 1.

Clock gates are ICG cells behind one wrapper, with their test enable on
``scan_en``. They gate each deskew word, the buffer's staging registers and
the counters.

Memories
--------

Each partition has two ``fakeram7_64x256`` macros (33.25 x 46.8 um, pins on the
west edge on M4, 218 ps clock to output, one timing view) behind the wrapper
``rxl_sram_64x256``. Bank 0 sits flush with the north-west corner of the
partition, mirrored so that its pins face east, and bank 1 flush with the
north-east corner, with its pins facing west. The column of about 50 um
between them holds the header check, the buffer and the partition's north
pins. For IR analysis each macro counts 5 mW.

Floorplan
---------

The partition's core was sized from its synthesis at RTL freeze at 52%
starting utilization (cells and macros over the core), and the outline is
now held as stated numbers in the floorplan settings: a core of 113.454 x
114.21 um inside a 0.27 um margin, so a die of 113.994 x 114.75 um
(13,080.8 um2), with the SRAMs at (0.270, 67.680) mirrored and (80.474,
67.680). Every pin stands where the partition's frozen pin table puts it. The
floorplan reports the starting utilization that results from each synthesis,
so a change of the netlist never moves an edge of the top. It was 51.99% at
freeze and 52.01% after the reset and credit changes of the closure. The
read-wins arbitration of the receive buffer then added 112 um2 of cells
(52.9%). The partition's synthesis therefore stops ABC's script after the
mapping step, without the buffering and sizing that the default script ends
with. Those steps sized the netlist for the load in the synthesis constraints,
and the floorplan removed their buffers again before placement in any case.
The starting utilization is then 51.5% (runs clean-4, clean-8 and clean-9). The south band holds the 16
lane slices, about 7.2 um each, in lane order under their PHY pins. The north
band holds the two SRAMs and the central column. The PHY pins (16 data pins
and one ``phy_lock`` pin per lane) are on the south edge in lane order, on M3
and M5. All other pins are on the north edge, within the central column.
Signals route on M1 to M6, and the power grid uses M1, M2, M5 and M6 with its
pins on M6.

At the top the eight partitions stand in one row, unmirrored so that lane
order holds, 2 um above the south die edge, with plain channels of 10.134 um
(at most 12 um) and margins of 6.048 um at the west and east edges, so that
partition origins step by 124.128 um, a whole number of M3 and M5 tracks. The
die is 994.986 x 132.84 um (132,174.9 um2), and its pins too come from a
frozen pin table. A strip of
about 16 um above them holds the top's cells, which are placed only there.
The top routes M1 to M7, and M8 and M9 carry the grid, which reaches the
partitions' M6 pins through M7 landings. ``vs_`` pins sit on the north edge
directly above their partition's pins, and the east-edge pins within the
strip's height.

Ports wired straight through the strip
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The switch ports (``vs_*``) on the north edge are wired straight down to their
partition's pins, with no buffer in the strip. Each of these pins meets exactly
one port buffer inside the partition, and you can confirm both levels with
``make check-port-buffers``. A second buffer in the strip would cost timing and
routing and add nothing. At ``SS`` it adds 20 to 37 ps to the path, which is 5 to
9% of the 425 ps ``vs_`` budget and two to almost four times the 10 ps that the
partition budgets allow for the wire through the strip (section Partition
budgets). You get these figures from the kit's slow Liberty (0.63 V, 100 C) in
OpenSTA. The path is the partition's ``BUFx2_ASAP7_75t_L`` port buffer for an
output, or the ``BUFx2_ASAP7_75t_R`` that drives an input at the die, with a
20 ps edge at its input. It drives 16.09 um of M5 at the kit's resistance and
capacitance per micron into the 5 fF port load, or into the 0.52 fF of the
partition's port buffer. The strip buffer cuts the wire in the middle, the wire
adds its Elmore delay, and the added delay is the difference between the two
paths:

=====================  ======================  ======================
buffer in the strip    output, added (ps)      input, added (ps)
=====================  ======================  ======================
``BUFx2_ASAP7_75t_L``  20.5                    21.4
``BUFx4_ASAP7_75t_L``  23.3                    27.7
``BUFx2_ASAP7_75t_R``  30.4                    28.9
``BUFx4_ASAP7_75t_R``  34.8                    37.4
=====================  ======================  ======================

The top's pin table places 2,208 ports on the north edge besides ``lclk``. They
are 2,080 switch ports and the 128 scan ports of the partitions' chains, 276
above each partition within a pin column 42.82 um wide. A straight wire takes
one vertical track over the strip's height, on M3 or M5 like its pin, and no
horizontal track or via in the strip. As straight wires, the 276 of a partition
take 13% of the 2,083 M3 and M5 tracks over their column. A buffer brings the wire down to
M1 and back up, so each buffered wire adds two via stacks and two M2 pin
connections in the rows where the strip's own logic is placed, 552 for each
partition. A row of the column holds 158 ``BUFx2`` cells (0.27 um wide), so the
buffers of a partition fill almost two of the strip's 56 rows, and every buffer
that cannot stand under its own track also needs a horizontal jog in and out.
Across its height the strip has only 1,004 horizontal tracks, fewer than half
the number of wires. The tracks below are counted on the top's track grid in
its final database:

=====  ==========  ==========  =================================
layer  direction   pitch (um)  tracks
=====  ==========  ==========  =================================
M2     horizontal  0.036       417 across the strip (7 per row)
M3     vertical    0.036       1,190 over a partition's pins
M4     horizontal  0.048       335 across the strip
M5     vertical    0.048       893 over a partition's pins
M6     horizontal  0.064       252 across the strip
M7     vertical    0.064       669 over a partition's pins
=====  ==========  ==========  =================================

The scan ports are the exception. The flow gives each of them a port buffer in
the strip, and hold buffers, where a port needs them, stand beside it.

Power and IR drop
-----------------

The 3% static drop per rail is shared out between the levels, because their
drops add: 1% inside a partition, fed at its M6 pins, and 2% in the top grid,
fed at micro-bump points on M9 on a 50 um pitch, VDD and VSS alternating.
Power and drop are taken at ``SS`` in mode ``func`` on the throughput workload.

Power is that of the final netlist with extracted parasitics, on the
activity of a gate-level run of the workload, plus 5 mW for each SRAM. The
SRAM figures rest on the macro's single Liberty view and are estimates.
Release 1.3 lowers the power that is not the SRAMs' fixed 10 mW per
partition by at least 10% at each level and in both databases:

=================  =====================  =================
configuration      release 1.2 (clean-9)  release 1.3 target
=================  =====================  =================
``rxl_link``       30.32 mW               at most 28.9 mW
``rxl_link-eco``   30.53 mW               at most 29.1 mW
``agung_rxl``      250.95 mW              at most 238.6 mW
``agung_rxl-eco``  252.82 mW              at most 240.3 mW
=================  =====================  =================

The top's figure is its own cells plus each partition's figure from the
partition's own run. ``make power`` reports each level's power at placement,
after the clock tree and on the final database, from the RTL workload's
activity, so that a change can be judged before routing.

Constraints and budgets
-----------------------

The top's port budgets count from the mean clock arrival at the registers:

==============  ==========  ======================================
ports           clock       input and output delay (max)
==============  ==========  ======================================
``phy_*``       ``lclk``    612 ps
``vs_*``        ``lclk``    425 ps
``tk_*``        ``lclk``    375 ps
``rp_*``        ``rclk``    4 ns
==============  ==========  ======================================

Every minimum delay is 0, and the ports are driven by ``BUFx2_ASAP7_75t_R``
into 5 fF. Derates are 5% early and late, and 10% on the SRAMs, which have a
single timing view.

The partition's budgets are derived from the top's. They add the top's wire
between die pin and partition pin, the capture flops' offset from the top's
mean arrival, and the 5% derate on the top's share of the clock path. The
derivation and the figures are kept in the section Partition budgets below.

Partition budgets
~~~~~~~~~~~~~~~~~

The PHY input budget at the partition: the top's 612 ps, plus about 5 ps of
wire from the die pin to the partition pin 2 um inside, plus 5% of the top's
share of the clock path (about 300 ps, so 15 ps), plus the allowed 30 ps of
offset between the partition's capture flops and the top's mean arrival, gives
662 ps. Of the 941 ps period, 28 ps of uncertainty, about 15 ps of setup and the
derate on the partition's own clock path leave about 190 ps from the
partition pin to the capture flop, so the capture flops sit within a few
microns of their pins.

Hold at ``FF`` needs about 55 ps of delay on each PHY input. A ps of hold at
``FF`` bought with hold cells costs about 2.3 ps of setup at ``SS``, and one
bought with an earlier capture clock about 1.8 ps, so the capture flops are
clocked as early as the port-skew limit of the sign-off allows, about 40 ps
ahead of the partition's mean at ``SS``, and hold cells and flavor swaps make
up the rest. At global route, the worst setup and hold of the PHY inputs
summed to -9.3 ps with the capture 25 ps early, -3.2 ps at 40 ps, -4.5 ps at
50 ps and +9.5 ps at 75 ps (runs signoff-6 to signoff-8); at 75 ps the port
skew read 90.5 ps against its limit of 47.05 ps (run signoff-7), and at 40 ps
it passed (run signoff-8). The capture flops themselves take the flavor that
scores best: an SLVT ``SDFHx1`` needs about 4 ps less setup at ``SS`` and
leaves about 2.6 ps more hold at ``FF`` than the LVT one (run signoff-10,
where 174 of the 256 took it). The top has no cells near the south edge, so
this is built inside the partition. On the frozen layout of signoff-10 the
capture flops of lane 2 stand 45.5 ps ahead of the mean, within 1.6 ps of
the port-skew limit, which the kit update's wire capacitance used up (run
kit-eco-4). The update's ban of the ``SLVT`` ``SDFHx1`` also narrows each
lane's window of setup and hold. The ECO clocks the earliest lanes later
while each keeps 0.5 ps of hold at ``FF``, which brought them within 45.9 ps
(runs kit-eco-10 and clean-3); at 1 ps of hold they stayed just over the limit
(47.2 ps, run clean-2).

Those steps judge a lane by estimated wires. On the routed database the flow
reads a lane's skew as sign-off does (47.9 ps against 47.87 ps, run
firstload-2), so the timing stage of both the frozen partition and its ECO
then clocks one flavor later each lane that stands more than 46 ps ahead of
the mean or whose capture paths read less setup than the ECO's setup margin,
where the lane's hold at ``FF`` stays above minus the hold margin. A flavor of
the same size needs no new wire, and the flavor swaps and the capture-path
balance take the hold back on the paths that have setup to spare. Under the
kit update the step comes after two finer ones. Each capture flop whose path
scores under the setup margin first tries the allowed flavors of its own
footprint, and a lane that meets setup and the skew limit is clocked later
only where it keeps 0.5 ps of hold at ``FF``. The kit's replacement capture
flops leave the swaps less hold to take back: in run clean-11 lane 15 was
clocked later for one RVT flop 1.2 ps short of setup, and another flop of
the lane then missed hold by 0.48 ps at sign-off; with both steps the ECO of
the same frozen partition clocked no lane later and its final report read
+1.8 ps of setup and +0.3 ps of hold (run eco-try-2). In run
clean-8, built before the frozen flow had that step, lanes 9 to 11 of the frozen
partition stood 47.1 to 47.9 ps ahead (47.81 ps at sign-off); on a copy of its
routed database with the step they stood within 42.1 ps (run lanestep-1). In
run clean-9 the frozen partition's timing stage took lanes 8 to 11 and 13 one
flavor later, and sign-off read 45.41 ps of port skew.

The minimum delays count the same terms early. A partition register may be
clocked up to 30 ps off the top's mean, and a path from a die port also sees
the 5% early derate on the top's share of the clock path, so inputs from the
die's ports take -45 ps and the ports facing the strip's boundary registers
take -30 ps, both ways. On the strip's side the derate falls on the trunk that
both clocks share, which flat timing removes. With minimums of 0, flat timing
of run top-4 missed hold by 8.3 ps from ``ret_tokens`` into the strip, by 4.5
ps on ``scan_in`` and by 4.2 ps on ``vs_credit``.

The other partition budgets follow the same way. They are constrained in the
partition's SDC and held by its sign-off configuration:

================================  ==============  ==============================
ports                             max (ps)        derivation
================================  ==============  ==============================
``phy_rxd`` in, ``phy_lock`` out  662 (min -45)   612 + 5 wire + 15 derate + 30
                                                  offset; the minimum takes the
                                                  offset and derate early
``vs_`` and scan ports            480             425 + 10 wire through the
                                  (inputs min     strip + 15 derate + 30 offset;
                                  -45)            the inputs' minimum as for the
                                                  PHY
``cfg_``, ``sts_``, ``err_``,     150             the slice's boundary register
``ret_``, ``rst_n``               (min -30)       sits above the pin: about 75
                                                  clock to output, 30 wire, the
                                                  rest for the slice's clock
                                                  offset and derate; the
                                                  minimum takes the 30 ps
                                                  offset
all ports in ``shift``            4,000           tester ports at 10 ns
================================  ==============  ==============================

Repair margins
~~~~~~~~~~~~~~

The flow repairs each level with margins over the sign-off limits, set from
the measured differences between the flow's own timing, the partition's views,
flat timing and sign-off.

=====================================  ==================================  =====================
comparison                             measured                            run
=====================================  ==================================  =====================
partition, flow's final report         setup 0.0 ps against +3.7 ps,       signoff-4
against sign-off                       hold +0.6 ps against +0.6 ps
partition, the same against sign-off   setup +1.2 ps against +1.2 ps       signoff-3
inside a partition, flat against       setup +13.1 ps against +4.3 ps,     top-4
the partition alone                    hold at ``FF`` +2.5 ps against
                                       +1.6 ps
partition inputs, view against flat    ``phy_rxd`` -14.8 ps against +1.7   top-4
                                       ps, ``vs_credit`` -22.6 ps against
                                       -3.8 ps
top, flow against sign-off on the      sign-off 10 ps worse                top-2
partitions' inputs
top, strip scan paths, global route    hold at ``FF`` 5 to 37 ps worse     top-9
estimate against routed extraction     extracted, 21 ps on average
top, flat timing against sign-off on   hold at ``FF`` -3.0 ps against      top-9
the strip's scan paths                 +0.01 ps
partition, ``phy_rxd`` setup, flow's   +2.5 ps against -0.8 ps             signoff-9
final report against sign-off
=====================================  ==================================  =====================

Port budgets count from the register nearest the mean clock arrival. Sign-off
loads one corner at a time and takes the register nearest that corner's mean;
the flow loads the slow and fast corners together and took the register
nearest both means. The two registers' mean latencies agreed to 0.05 ps, but
sign-off's arrived 3.3 ps later at ``SS``, so the flow read the PHY inputs'
setup 3.3 ps better than sign-off (run signoff-9). The partition's
constraints now add that offset of the latest corner to the maximum budgets
and that of the earliest corner to the minimums whenever several corners are
loaded; with one corner loaded, as in sign-off, the budgets are those
written. The flow's final report then read the same -0.8 ps and -0.6 ps as
sign-off on signoff-9's database. With that, the flow's final report of the
partition reads no better than sign-off, and
paths inside a partition read no worse flat than alone, so the partition's
timing ECO works to 3 ps of setup and 3 ps of hold over the limits. Hold on
the partition's boundary is carried by its budgets instead (section Partition
budgets). The views read up to 19 ps worse than flat timing on inputs that the
die's ports drive, because they assumed slower input edges than the top gives.
The views now take the edges measured at the top (20 ps on ``phy_rxd``, 40 ps
on ``vs_credit`` and the scan inputs, 60 ps elsewhere, each a limit that the
top must keep). The top repairs hold once more on its routed database, with the
extracted parasitics, to 8 ps. The global route's estimate misjudged the
strip's clock branches by up to 37 ps of hold, more than any margin before
routing could hold, and flat timing read the strip's scan paths 3 ps worse
than sign-off. The top's ECO then works to 3 ps of setup, 4 ps of hold and
15 ps of setup on the partitions' inputs, where the flow's extraction and
sign-off's differed by 10 ps. Up to run clean-8 the flavor swaps of both levels
picked the paths to work on at 0 ps rather than at these margins, since the
margin reached the path search in the wrong unit; the guards on each swap used
the margins as stated. The flow now passes it in ps, and run clean-9 is the
first to use it on both levels. The ports drive those inputs with no cell of the
top between, so the top meets that margin by clocking the partition later. The
ECO steps the first trunk buffer above the partition that is not yet the
slowest flavor one flavor slower, looking up to four buffers up the trunk,
and takes up to three such steps while every partition below the buffer keeps
15 ps of input hold at ``FF`` and of output setup at ``SS``. In run clean-4
both buffers next to ``u_link4`` were the slowest flavor already, and its PHY
inputs missed setup by 6.1 ps. Three steps higher up its trunk gave them
+10.8 ps (run clean-6). Inside the partition, the global route's repair leaves
the capture paths from the ports as the trim made them: in run clean-6 its
setup repair had sized the hold cells behind ``phy_rxd[76]`` and
``phy_rxd[147]`` up to ``BUFx12f``, whose input capacitance the top's ports
could not drive within the 20 ps slew of the views (29.2 ps at sign-off).
Holding those paths keeps every first load behind a PHY pin an ``HB1xp67`` or
``HB4xp67`` (run firstload-1). The kit update adds 10% of wire capacitance later, and its
ECO repairs under that capacitance, so no margin was held back for it. That
left the top's cross-slice paths in the strip, which run between repair
buffers in hops of up to 117 um on M2, 25 to 30 ps short under the raised
capacitance before any cell changed (runs kit-eco-6 and clean-2). The top's
ECO repairs setup once more on its routed database for them, and closed
them with 2.7 ps to spare in run clean-2 and 3.5 ps in run clean-3.

Size
----

The planned size is about 27,000 placed instances per partition and 14,000 at
the top. ``DESKEW_DEPTH`` was planned at 8 words and may be set from 6 to 12 to
bring the partition nearest 27,000. The partition was placed at depths 6, 7
and 8 (placed cells without taps, runs depth-6, depth-7 and place-2):

=======  ============  =====================
depth    placed cells  tolerated skew
=======  ============  =====================
6        27,593        4 words
7        28,496        5 words
8        28,484        6 words
=======  ============  =====================

A depth that is not a power of two needs modulo pointers, so 7 is no smaller
than 8. ``DESKEW_DEPTH`` is set to 6, nearest the plan, so the tolerated lane
skew after bit alignment is 4 words.

The top synthesizes to 17,570 cells (16,693 once synthesis buffers are
removed at the floorplan) and routes 23,414 logic cells (run top-4), against
its estimate of 14,000. The synthesized logic is 19% over the estimate. The
routed count adds 3,798 hold cells, 2,103 buffers from repair and at the
ports, and 829 clock buffers, which the estimate left out (counted by cell
name on the run's final database). Most hold cells stand ahead of partition
inputs and on scan paths between neighbouring registers of the strip. The
128 lane counters and 8 CRC counters with their clock gates, the boundary
registers and the strip's pipeline stages make up most of the synthesized
logic, and none of it can be removed without losing function.

Kit update
----------

The kit update arrives after the frozen design closes, and is taken by ECO on
both levels. It bans three kinds of cells and raises the wire capacitance of
M1 to M7 by 10%. Nothing of it is committed: ``make kit-update`` runs
``flow/kit_update.py``, which reads the installed kit (the Liberty of the
``LVT``, ``RVT`` and ``SLVT`` flavors that the flow uses at ``SS``, ``TT`` and
``FF``, the cell LEFs, ``setRC.tcl`` and ``rcx_patterns.rules``) and writes the
banned list, the replacements and the raised RC settings into
``build/kit_update/``. The script stops if the three corners give different
lists, or if a banned cell or its replacement has no LEF macro.

How the bans are read
~~~~~~~~~~~~~~~~~~~~~

Each ban is found by query in the Liberty, not by a list of names:

- A *four-input AOI or OAI* is a cell with exactly four input pins whose
  function is one level of and-or-invert (``!(A1 A2 + B1 B2)``) or or-and-invert
  (``!((A1 + A2) (B1 + B2))``) over all four inputs, with at least two groups
  and at least one group of two or more inputs. The script matches the truth
  table of each cell against every grouping of its inputs. AOI22, AOI211 and
  AOI31 (and the OAI cells alike) have four inputs; AOI21 has three and AOI221
  five, and both stay allowed. The three-level gates A2O1A1I and O2A1O1I have
  four inputs too, but they are not one-level AOI or OAI gates, so they stay
  allowed. The ban covers every flavor.
- The *smallest-drive SLVT flops* are found among the ``SLVT`` cells with a
  flip-flop group, grouped by function (clock edge, next state, clear, preset
  and outputs over the cell's own pins). In each group the cell with the
  smallest drive in its name (x1 before x2) is banned. A function with one
  member (``DFFHQx4``, ``DFFLQx4``, ``DFFASRHQNx1``) loses it in ``SLVT``.
  Latches and clock gates are not flops.
- The kit marks no cell as a clock cell in Liberty, and the flow's clock trees
  use buffers only, so the *clock inverters* are read as the kit's own clock
  inverter family, the ``CKINVDC`` cells, which are inverters by function. The
  two smallest by drive (5.33 and 6.67) are banned in every flavor.

You get the list with ``make kit-update`` (``build/kit_update/banned.txt``):

===================  =============================  ================================
rule                 banned cells, in L, R and SL   replacement in the ECO
===================  =============================  ================================
four-input AOI       AOI22x1, AOI22xp5, AOI22xp33   AOI21x1 fed by AND2x2
                     AOI211x1, AOI211xp5            AOI21x1 fed by OR2x2
                     AOI31xp67, AOI31xp33           AOI21x1 fed by AND2x2
four-input OAI       OAI22x1, OAI22xp5, OAI22xp33   OAI21x1 fed by OR2x2
                     OAI211xp5                      OAI21x1 fed by AND2x2
                     OAI31xp67, OAI31xp33           OAI21x1 fed by OR2x2
clock inverter       CKINVDCx5p33, CKINVDCx6p67     CKINVDCx8
===================  =============================  ================================

=======================  ==========================
banned ``SLVT`` flop     replacement in the ECO
=======================  ==========================
DFFHQNx1                 DFFHQNx2, ``SLVT``
DFFLQNx1                 DFFLQNx2, ``SLVT``
SDFHx1                   SDFHx2, ``SLVT``
SDFLx1                   SDFLx2, ``SLVT``
DFFHQx4                  DFFHQx4, ``LVT``
DFFLQx4                  DFFLQx4, ``LVT``
DFFASRHQNx1              DFFASRHQNx1, ``LVT``
=======================  ==========================

That is 52 cells: 42 four-input gates, 6 clock inverters and 7 flops. A split
gate keeps the banned cell's name and place as the three-input gate of its
kind, and takes a new two-input gate beside it. Of the two pairs of an AOI22
or OAI22, the one with the worse setup slack takes the direct inputs. The
script proves each split against the banned cell's function over all input
states. The replacement cells are neither banned nor barred by the flow's
``dont_use`` list, and the banned cells join that list for every later repair.

Raised capacitance
~~~~~~~~~~~~~~~~~~

The capacitance of M1 to M7 is multiplied by 1.1 in both places where the flow
reads it. In the flow's RC settings (``build/kit_update/setRC.tcl``) this is
the ``-capacitance`` of each layer and of the average signal and clock wires,
in fF/um:

=========  ============  ============
wire       kit           kit update
=========  ============  ============
M1         1.0e-10       1.1e-10
M2         0.184542      0.202996
M3         0.153955      0.169351
M4         0.189434      0.208377
M5         0.171593      0.188752
M6         0.176146      0.193761
M7         0.147030      0.161733
signal     0.173323      0.190655
clock      0.144549      0.159004
=========  ============  ============

The kit's M1 value is a placeholder, and stays one. In the extraction rules
(``build/kit_update/rcx_patterns.rules``) the coupling and fringe columns of
every capacitance table of Metal 1 to 7 are scaled (2,005 rows), and the
resistance tables and M8 and M9 are left as they are. For example, M2 over the
substrate at its minimum spacing rises from 1.0505e-4 to 1.1555e-4 pF/um. Via
resistance and wire resistance do not change.

Sign-off reads the same rules through the ``rcx`` entry of each corner in the
ECO configurations.

RTL freeze
----------

The RTL was frozen at commit 7376f79. The first full pass of both levels
through routing and sign-off called for no RTL change, because every miss it
found lay in the clock tree, the repair or the grid. After the freeze, an RTL
change must give its reason from a report, a review or a failing test, and
the reason is recorded with the change. Three changes have been made since:

===============================================  ======================================
change                                           reason
===============================================  ======================================
a register stage beside each partition's         flat timing of run top-4 (reset across
``rst_n``                                        the east end, -14.0 ps)
``vs_credit`` registered at the partition's pin  top-4 and flat timing (``vs_credit``
                                                 into the 14-level credit counter)
the read wins a same-bank conflict when the      the full-buffer bench test (1.895
output queue would run dry, and the write waits  flits per cycle after a full buffer);
in a one-word holding register                   design review, rows R4
===============================================  ======================================
