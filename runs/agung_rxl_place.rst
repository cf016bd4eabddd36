agung_rxl placement at 941 ps
=============================

The top is placed with the eight partitions as blocks, timed by the
partition's placed, ideal-clock Liberty model at ``SS``, so its figures are
estimates until the routed partition views exist.

The first placed run missed setup by 133.6 ps. The synchronous resets had been
merged deep into the next-state logic by synthesis, so ``rst_n`` passed about
15 levels. Keeping each synchronous reset at its flop's input fixed that.

The second run missed by 118.5 ps on the register read path, from
``g_slice[4].u_slice.access_valid_out`` to ``g_slice[2].u_slice.read_data[24]``
(18 levels, about 500 ps of buffered wire along the strip). The third run, the
flow as committed, met setup with 12.6 ps to spare on every group. The change
between the second and the third run was made in the flow's synthesis
settings, and its effect on this path was not recorded separately.

Worst setup slack per group at ``SS`` (from
``runs/agung_rxl/place_timing_summary.txt``)::

  group         slack levels  start / end
  lclk           12.9     15  u_token_return.accepted[7] / u_token_return.spare[5]
  rclk         7398.5      8  u_register_port.request / u_register_port.request_write
  input          67.2      0  vs_credit[1] / u_link0/vs_credit[1]
  macro_in       12.6      6  u_reset_control.stage_rst_n[0] / u_link0/rst_n
  macro_out     478.8      1  u_link6/phy_lock[14] / phy_lock[110]
  output        117.6      5  u_token_return.head_valid / tk_valid
  path delay    584.7      3  u_register_port.request_address[2] / u_register_access.access_address[2]

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - placed cells
   * - place-1
     - -133.6
     - not kept
     - not kept
   * - place-2
     - -118.5
     - -19,665
     - 21,683
   * - place-3
     - +12.6
     - 0
     - 18,258 and 1,252 taps

The die is 1,000.836 x 135.0 um, the channels 10.044 um and the margins
6.048 um. The top's 4,053 scan flops are in 8 chains on ``lclk`` and one on
``rclk``. Not run here: clock tree, routing, flat timing.
