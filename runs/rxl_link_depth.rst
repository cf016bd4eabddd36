rxl_link deskew depth
=====================

The plan sizes the partition at about 27,000 placed instances, and lets
``DESKEW_DEPTH`` be set from 6 to 12 after trial synthesis to come nearest.
The partition was synthesized and placed at depths 6, 7 and 8 with the same
flow (placement with repair, ideal clocks, ``SS``).

.. list-table::
   :header-rows: 1

   * - depth
     - placed cells (no taps)
     - WNS (ps)
     - tolerated skew (words)
   * - 6
     - 27,593
     - -5.6
     - 4
   * - 7
     - 28,496
     - +15.1
     - 5
   * - 8
     - 28,484
     - +5.3
     - 6

A depth that is not a power of two needs a modulo on the pointers, so depth 7
comes out no smaller than depth 8. Depth 6 is nearest the plan, and
``DESKEW_DEPTH`` is set to 6. The clock tree and hold repair will add cells at
every depth alike, so the choice holds after them.
