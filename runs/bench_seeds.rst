Random seeds of the partition bench
===================================

The sign-off runs the partition bench's random test with seeds 1 to 4. A
sweep of seeds 1 to 150 (``make check-bench-seeds``,
``scripts/bench_seeds.py``) failed on five seeds, all of them faults of the
bench, not of the design.

Seeds 32, 52 and 138 failed with::

  BENCH FAIL cycle 216: retry request while retry-pending, 11 cycles after the previous request (time-out 512)

A cycle handles two flits, slot 0 first. In cycle 214 of seed 32 the link is
retry-pending after a lock retry, slot 0 brings the expected flit with MARK
set, which ends retry-pending, and slot 1 then brings FRP 0 again, which
requests a retry and enters retry-pending. The specification's sequence and
replay table asks for exactly this, but ``STS_RETRY_PENDING`` shows no
change, and the bench took the request for a second one while pending. The
bench now allows a request beside exactly one accepted flit and then checks
that this flit is delivered with MARK set, the only way the specification
lets it be accepted there.

Seeds 9 and 18 failed with "flit delivered, none expected". The bench's stale
copy, sent when nothing else is due, went out while the window held 255
unacknowledged flits. The receiver then expects the next new FRP, which equals
the stale flit's FRP modulo 256, so it accepts the copy as it should. The
specification's window of at most 255 flits exists to stop this aliasing. The
bench now holds the stale copy back while the window is full; 1,006 stale
flits were still sent over the sweep.

.. list-table::
   :header-rows: 1

   * - bench
     - RTL
     - seeds passed
   * - before the fix
     - frozen
     - 146 of 150 (9 passed, 18, 32, 52, 138 failed)
   * - fixed
     - frozen
     - 150 of 150
   * - fixed
     - with the read-wins arbitration
     - 150 of 150

``make check-bench-seeds-negative`` runs seed 32 on a copy of the bench with
the two retry checks as they were, and passes only when that copy fails. Six
faults planted by hand in ``rxl_flit_accept.sv`` (on scratch copies, not kept)
were each caught by the retry test or the sweep, one of them only by the
sweep (a flit one behind the expected FRP accepted in slot 0: 29 of 150
seeds fail).
