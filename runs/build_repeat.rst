Repeat of the partition build
=============================

Runs clean-13 and clean-14 built the partition from empty build folders on
the same flow inputs and got two different layouts. Clean-13 signed off, and
clean-14 failed the clock slew check at ``TT`` (63.1 ps against at most 60)
and, after the kit update, the frozen check (``runs/clean14_signoff.txt``).

Cause
-----

Run repeat-1 built the partition a second time on commit fcb496b, whose flow
inputs equal clean-14's, and compared each stage with clean-14's build
folder. Every result up to ``stitched.odb`` was the same, and ``place.odb``
differed (``runs/rxl_link/repeat1_compare.txt``). The two place logs differ
in one line::

    < [INFO DPL-0022] HPWL after           128747.4 u
    > [INFO DPL-0022] HPWL after           128747.6 u

Two cells had another orientation, so the step is ``optimize_mirroring``.
The smallest case is the place stage with a database written just before
that step. In eight runs of the stage on clean-14's ``stitched.odb``, the
database before ``optimize_mirroring`` was the same every time, and after it
there were four different databases, with and without address-space
randomization (``setarch -R``). Read from a file in a fresh process, the same
database gave one result in six runs, so the order of the step depends on
what the process did before it. OpenROAD keeps the net boxes of this step in
a table keyed by the nets' addresses and sorts them by length, so nets of
equal length are visited in an order that changes from one process to the
next, and each flip changes the boxes that later flips see.

The clock tree, ECO and fill stages, each run three times on clean-14's
inputs, gave clean-14's database every time.

The global route stage does not repeat either, in a way that leaves the
layout alone. Three runs on one ``cts.odb`` gave two database digests, with
the same DEF and route guides. The databases differ only in the number of
the pin access pattern that three buffers (``wire8340``, ``wire8462``,
``wire8463``) use, with the same access points. Running the stage with one
thread after the first global route left this difference in place, and
``pin_access`` run again on each database kept it. It is a fault of the
tool, and the later databases carry it, with the same DEF, guides and SPEF.

Mend
----

``flow/mirror.tcl`` flips cells itself, in place of ``optimize_mirroring``,
in the place and clock tree stages of both levels. It visits nets longest
first and, among nets of equal length, in the database's own order, and
keeps a flip unless it lengthens the cell's nets. On the database above it
flips 11,190 cells against the tool's 11,191, for the same wire length
(128,747.2 um against 128,747.2 to 128,747.6 um). Four runs of the place
stage gave one database.

``make check-repeat`` builds the partition, frozen and ECO with its views,
a second time from an empty folder at the checked-out commit and compares
every stage's result with ``build/``. A database whose bytes differ is
compared by the DEF and guides that OpenROAD writes from it, a SPEF without
its date line, a GDS without its record dates. The check fails on repeat-1
(``place.odb``).

Runs after the mend
-------------------

Run repeat-2 built the partition twice, side by side from empty folders, on
commit d0037ee at ``THREADS=8``. Every result of ``kit_update``,
``rxl_link`` and ``rxl_link_eco`` agreed (62 results), eight databases by
their DEF and guides only (``runs/rxl_link/repeat2_compare.txt``). The place
stage of the top, run twice on that partition, also gave one database.
``make eco-frozen-except`` wrote 125 exceptions from that ECO (commit
62920f8). Signed off on the first build, ``rxl_link`` passes (setup
+5.6 ps, hold +3.4 ps) and ``rxl_link-eco`` passes every check but
``record``, which compares its 586 changed cells with clean-13's 621
(``runs/rxl_link/signoff_repeat2.txt``, ``signoff_repeat2_eco.txt``).

Run clean-15 was ``make -j2 signoff THREADS=8 "SIGNOFF_ARGS=--record -j 8"``
from an empty build folder on commit 62920f8, and run repeat-3 its
``make repeat-build`` beside it. Clean-15 built the partition, frozen and
ECO, and was stopped in the top's detailed route, since it could not end in
the time left. Signed off on its build, ``rxl_link`` passes (setup +5.6 ps,
hold +3.4 ps) and ``rxl_link-eco`` passes with the 125 exceptions (setup
+4.2 ps, hold +2.4 ps, 586 changed cells), and ``make eco-frozen-check``
passes (``runs/rxl_link/signoff_clean15.txt``, ``signoff_clean15_eco.txt``).
Repeat-3 built the partition's views by hand, as ``make repeat-build`` does
from commit c9664bf, and ``make repeat-compare`` found all 70 results the
same, eight databases by their DEF and guides
(``runs/rxl_link/repeat3_compare.txt``). Clean-15's partition also equals
repeat-2's in every result that repeat-2 built.

Run clean-16 was the same command on commit 89d70c2, whose flow inputs equal
62920f8's, and it ran to its end (4 h 00 min). Run repeat-4 was
``make repeat-build`` beside it on the same commit, and ``make
repeat-compare`` found all 70 results of the kit update, the partition and
its ECO the same, eight databases by their DEF and guides
(``runs/rxl_link/repeat4_compare.txt``). Compared by
``scripts/repeat_check.py``, clean-16's partition also equals clean-15's in
all 70 results (``runs/rxl_link/clean15_clean16_compare.txt``), so three
builds from empty folders gave one partition layout. Both partition
configurations pass on clean-16's build (``runs/clean16_signoff.txt``).

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what ran
     - result
   * - repeat-1
     - fcb496b
     - second partition build, compared with clean-14
     - differs from ``place.odb`` on
   * - repeat-2
     - d0037ee
     - two partition builds, frozen and ECO
     - 62 results agree
   * - clean-15, repeat-3
     - 62920f8
     - ``make signoff`` and ``make repeat-build``
     - partition built twice, 70 results agree, both configurations pass; top not built
   * - clean-16, repeat-4
     - 89d70c2
     - ``make signoff`` and ``make repeat-build``
     - partition built twice, 70 results agree, and equal to clean-15's; both partition configurations pass
