rxl_link clock tree and routing
===============================

The partition was taken from placement through its clock tree, timing repair
at ``SS`` and ``FF``, global route and detailed route, at ``DESKEW_DEPTH`` 6.
Fill, GDS, the routed views and the sign-off run were not reached.

The clock tree and repair left setup at -11.8 ps and hold at +0.1 ps. The
worst setup path ran from ``phy_rxd[166]`` to its capture flop, where the hold
delay built for the PHY inputs (design review DR-9) costs setup. Global route
found no overflow. Before the repair that follows it, the routed estimate of
the wires took setup to -40.6 ps, and repair brought it back to -14.7 ps
(``runs/rxl_link/gr_timing_summary.txt``)::

  group         slack levels  start / end
  lclk            4.9     25  g_lane[6]...u_bit_aligner.candidate[0] / err_lane[6]
  input         -14.7     14  vs_credit[1] / u_rx_buffer.credits[8]
  macro_in       42.3     17  u_flit_accept.accept_valid[0] / u_bank1 wd_in[240]
  macro_out     150.1     15  u_bank1 rd_out[112] / g_output[1].u_slot.data_out[112]
  output         41.0     10  g_lane[15]...u_bit_aligner.locked / phy_lock[15]

The first detailed route of this database converged to a single violation
after its early iterations and then to none, and the antenna check after it
found no violation (``route: 0 violations after detailed routing``). The
route was then started again from a new clock tree, which had not finished
when this record was written, so the routed database is not the one that the
committed flow builds.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
   * - placement (ideal clocks)
     - -5.6
     - -5.6
     - -34.3
     - not run
     - not run
     - 27,593
   * - clock tree and repair
     - -11.8
     - -91.7
     - +0.1
     - not run
     - not run
     - 29,777
   * - global route, before repair
     - -40.6
     - -3,192
     - -6.0
     - 0
     - not run
     - 29,777
   * - global route, after repair
     - -14.7
     - -149.2
     - -3.0
     - 0
     - not run
     - 29,883
   * - detailed route
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read

The input path from ``vs_credit`` into the credit counter is the worst at
every stage after the tree, at 14 levels. It comes from the RTL, where the
credits of the cycle are added and the flits sent are taken off in one step,
and it is the first change to make before the next routing run. Not run: fill,
GDS, views, extraction at every corner, flat timing and sign-off.
