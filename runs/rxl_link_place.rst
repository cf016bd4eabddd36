rxl_link placement at 941 ps
============================

The first placed run of the partition mapped each stage with ABC at its
default target and missed setup at ``SS`` by 105 ps with ideal clocks. The
worst paths ran from the flit-pair register through the header CRC of both
flits and the accept rules into the accepted-flit register, about 23 levels,
mostly mapped to RVT cells.

ABC now maps for 650 ps (``flow/rxl_link/synth.tcl``), which leaves the rest of
the period for clock to output, setup, uncertainty, derates and wire. Each
synchronous reset is kept at its flop's input, so ``rst_n`` reaches every
register through one gate. The second run met setup with 5.3 ps to spare.

Worst setup slack per group at ``SS``, ideal clocks, 5% derates, 28 ps
uncertainty (from ``runs/rxl_link/place_timing_summary.txt``)::

  group         slack levels  start / end
  lclk           18.9     16  u_deskew_control.reading / g_lane[13]...read_pointer[0]
  input           5.3     15  cfg_retrain / g_lane[13]...read_pointer[0]
  macro_in      117.0     10  u_flit_accept.accept_valid[0] / u_bank0 wd_in[105]
  macro_out     241.5      8  u_bank1 rd_out[101] / g_output[1].u_slot.data_out[101]
  output         55.4      3  g_lane[14]...u_bit_aligner.locked / phy_lock[14]

.. list-table::
   :header-rows: 1

   * - run
     - ABC target
     - WNS (ps)
     - placed cells
     - SLVT share
   * - place-1
     - default
     - -105
     - not kept
     - not kept
   * - place-2
     - 650 ps
     - +5.3
     - 28,484 and 1,457 taps
     - 5.8%

The core is 114.264 x 116.370 um at 52.0% starting utilization, with 5,751
scan flops in 8 chains of 718 and 719. The global router's estimate shows no
overflow. The paths with least slack come from the RTL's structure: the lane
hold (``lanes_hold``) fans out from the link control to all 16 lanes, and the
credit counter takes ``vs_credit`` through 14 levels. Both are watched after
the clock tree. Not run here: clock tree, hold, routing, IR drop.
