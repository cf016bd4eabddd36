End of training in the benches
==============================

The link must stay in train until the fifth EOT word is read from the deskew
FIFOs (specification, Deskew FIFO). Before run eot-1 no bench compared the
cycle in which a link entered run with the EOT symbols it was sent. A copy of
the RTL in which the EOT count of ``rxl_deskew_control`` was cleared on an
all-EOT word instead of on any other word passed every bench of both levels.
That copy enters run after four TS1 words have been read (cycle 2156 instead
of 2220 in the partition's ``deskew`` test), and its flit aligner hunts on
TS1 symbols. It later locks on the flits, and every check of the benches
passed.

Two checks were added:

* The partition bench checks every entry to run. The transmitter model tags
  the last bit of the fifth EOT symbol, and the bench requires run exactly 6
  cycles after that symbol is complete on ``phy_rxd`` in every lane, a lane in
  which the symbol fills a whole word counting one cycle later.
* The top bench's ``registers`` test retrains link 5 with 1,000 TS1 words
  after lock, more than the 512-cycle hunting time-out. Every ``LSTATUS``
  read that completes while the TS1 words are sent must show train with all
  16 lanes locked and no flit lock, at least 8 such reads must be made, and
  the link must send exactly one train message and then reach run.

Run eot-1
---------

``signoff run --only bench`` on both levels, with the benches of commit
7c8a84a, on the RTL as committed and on a scratch copy with the fault above
(line 54, ``if (!(!all_eot)) begin``):

.. list-table::
   :header-rows: 1

   * - level
     - RTL
     - result
   * - rxl_link
     - unchanged
     - 15 of 15 items pass; 396 entries to run over the 12 runs, each 6
       cycles after the fifth EOT symbol
   * - rxl_link
     - with the fault
     - 0 of 12 runs pass
   * - agung_rxl
     - unchanged
     - 12 of 12 items pass; 16 ``LSTATUS`` reads in train during the TS1
       words
   * - agung_rxl
     - with the fault
     - 11 of 12 items pass; ``registers`` fails

From the logs::

  BENCH FAIL cycle 2156: link in run, expected 6 cycles after the fifth EOT symbol, which is complete on the line at cycle -1
  BENCH FAIL long training: link 5 LSTATUS ffff00da while TS1 symbols are sent, expected train with every lane locked

The sweep of seeds 1 to 150 of the partition bench's random test
(``make check-bench-seeds``) passes 150 of 150 with the new check. CI on
commit 7c8a84a, in a fresh clone with an empty ``HOME``, passed 10 of 10 steps
in 15 minutes. Its mutant and coverage figures are those of the earlier
commits: 30 of 30 and control 19 of 20 on the partition, 29 of 30 and control
19 of 20 on the top, with the same survivors, and lines and branches at 99.5%
and 99.1% on the partition, 99.6% and 99.1% on the top.
