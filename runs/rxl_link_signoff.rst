rxl_link from routing to sign-off
=================================

The partition was built from placement to GDS and its routed views by the
committed flow, and ``signoff run signoff/rxl_link.toml`` was run on it in
full, twice. The first run (signoff-1) failed four checks. The second
(signoff-2), on the database after a timing ECO, passed every check.

Run signoff-1
-------------

Three of the four failures came from the flow, not from the design:

- ``grid`` and ``ir``: 87,970 supply pins of cells were on no net. Placement
  marked every net from a port to a partition dont_touch, and ``VDD`` and
  ``VSS`` were among them, so ``global_connect`` skipped every cell added by
  repair and the tree. Supply nets are now left out of that step.
- ``structure``: ``test_mode`` is unread in the partition, because its reset
  synchronizers stand at the top. It is listed under ``[[allow]]`` with that
  reason.
- ``slack``: setup missed by 10.3 ps at ``SS`` on 3 endpoints, and hold by
  3.0 ps at ``FF`` on one scan path (``build/so/full-link2``)::

    fail setup/func/SS: -0.010272 ns, u_rx_buffer.read_bank$_DFFE_PP_/QN to
         u_rx_buffer.g_output[1].u_slot.data_out[100]$_DFF_P_/D; 3 of 11108 endpoints miss
    fail hold/func/FF: -0.00297 ns, u_rx_buffer.g_queue[2].u_entry.data_out[99]$_DFF_P_/QN to
         u_rx_buffer.g_queue[2].u_entry.data_out[86]$_DFF_P_/SI; 1 of 11108 endpoints miss

Timing ECO
----------

The last misses are fixed by a scripted stage on the routed database
(``flow/eco.tcl``, ``make eco-rxl_link``). It reads the routed database with
its extracted parasitics at ``SS`` and ``FF`` and changes only cell flavors,
which share footprint and pins, so no wire moves. The slowest cell of each
failing setup path goes one flavor faster. Where the path has none left, as
on ``vs_credit`` into the credit counter (14 SLVT levels), the capture
register goes faster if its hold stays above the margin. A hold path takes a
cell one flavor slower only if the cell's setup slack stays above 3 ps.

``repair_timing`` was tried first and failed on this database in three ways:
RSZ-0074 on nets whose stored guides predate antenna repair, with and without
a fresh global route, and a crash (signal 11) in the global router's callback
when a cell was swapped. These attempts are not in the committed flow.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - cells changed
   * - before the ECO
     - -10.3
     - -3.0
     -
   * - setup round
     - +0.9
     - -3.0
     - 3 faster
   * - hold round
     - +0.9
     - +0.1
     - 4 slower
   * - final report, after fill
     - +1.2
     - +0.2
     -

Run signoff-2
-------------

Every check passed (``runs/rxl_link/signoff_full.txt``; worst paths in
``runs/rxl_link/signoff_worst_paths.txt``)::

  PASS  slack        36 of 36 items passed
  figures: ... cell_area_um2=4522.6 wire_length_um=1.5967e+05 power_mw=29.605 period_ns=0.941
           setup_slack_ns=0.001164 hold_slack_ns=0.00159 ...
  SIGNOFF PASS rxl_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst setup paths are the PHY capture paths (DR-9), at +1.2 to +2.1 ps,
whose hold delay is traded against setup by the capture path balance. The
margins are small, so the flat timing of the top decides whether they hold
there.

Notes from the run: ``drc`` ran the deck on 36 of the die's 144 windows, and
23,435 markers in 13 rules that stock blocks also break were not judged;
``ir`` took ideal supplies over the partition's 27 pin shapes on M6, so the
partition's own drop is the part that the top adds its grid's drop to; paths
through the SRAMs are estimates, since the SRAM has a typical view only.

Run signoff-3
-------------

The same database was signed off again after the top's testbench gained the
flit lock loss test, since both benches share one package. Every check
passed again (``runs/rxl_link/signoff_full.txt``), with the same timing,
power and area figures. One control mutant survives, as in signoff-2
(``rtl/link/rxl_rx_buffer.sv`` line 151, the bank select of the write
pointer held at 1).
