agung_rxl routing on the placed partition views
===============================================

The top routes its signals on M2 to M7, with the partitions' abstracts as
blockages, and keeps M8 and M9 for the grid. Global routing leaves a quarter
of each layer's tracks to the detailed router. The routed partition views
did not exist during these runs, so the top was routed on the placed views
to prove the stages from global route to GDS. Its timing is not judged here
(see the clock tree record), and detailed routing was started with setup
and hold still failing for that reason.

Global routing has no overflow in either run. The strip uses about a fifth
of M2 and M4, and M7 carries only the clock trunk's few vias
(``runs/agung_rxl/gr2_congestion.txt``)::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              808005        150846           18.67%             0 /  0 /  0
  M3              936970         99979           10.67%             0 /  0 /  0
  M4              726752        131035           18.03%             0 /  0 /  0
  M5              638506         36894            5.78%             0 /  0 /  0
  M6              433624         59647           13.76%             0 /  0 /  0
  M7              448716           103            0.02%             0 /  0 /  0

Run route-1, at a placement density of 0.6
------------------------------------------

The detailed router's first pass took 14 minutes on 6 threads and left
9,084 violations, most of them on M2 and M3
(``runs/agung_rxl/route1_iteration0.txt``)::

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
  Metal Spacing        8    201      0   1052      0    219      0      8
  Recheck             12   1455      0    861      0    241      0     64
  Short                0    843     39    136      8    228      6    116
  eolKeepOut           0   1797      0    340      0    471      0      9

The second pass still had over 5,000 at two thirds of the way, so the run
was stopped. The strip is about a quarter full, but the cell area in 20 um
columns showed the placer packing the logic to 50 to 58% over each
partition's central column and leaving whole columns empty. The
placement density was lowered to 0.35, after which no column was over 30%
and setup at placement improved from -21.9 to -7.4 ps.

Run route-2, at a placement density of 0.35
-------------------------------------------

The first pass took 13 minutes and left 8,367 violations, against 9,084,
with the same mix of layers and rules (``runs/agung_rxl/route2_iteration0.txt``).
The crowding was therefore not their main cause. The partition, with a
similar grid and more cells, leaves a few hundred at the same point, so the
likely cause is the strip's shape: every net along the strip shares about
a thousand horizontal tracks on M2, M4 and M6, and M2 takes most of the
end-of-line and short markers. This was not pursued further.

The run was stopped early in the second pass, because a check of the
database showed 10,770 supply pins of standard cells without a net. Placement
marks every net from a port to a partition dont_touch, the supplies among
them, and ``global_connect`` then skips them (ODB-0379), so none of the cells
added by placement repair, the tree or timing repair was on the grid. The
top's stages now clear dont_touch on ``VDD`` and ``VSS`` before they connect.
A trial of the fill stage on the global route database also stopped
(DPL-0050, no fill for ``SLVTN``), because the fill list had only LVT cells.
It now has each flavor's fill and decap cells, and the trial placed 54,390
of them. The GDS stage was tried on that filled DEF, with a partition GDS
streamed from the partition's placed DEF, and merged it with 4 of the
partition's via cells renamed and none of the kit's cells duplicated.

.. list-table::
   :header-rows: 1

   * - run
     - density
     - overflow
     - violations after the first pass
     - result
   * - route-1
     - 0.60
     - 0
     - 9,084
     - stopped in the second pass
   * - route-2
     - 0.35
     - 0
     - 8,367
     - stopped in the second pass, supply pins found open

Run gr-3, with the supplies connected
-------------------------------------

The tree and global route were run again with both fixes. Global routing
still has no overflow (``runs/agung_rxl/gr3_congestion.txt``), no cell
supply pin is left without a net, and check_antennas finds nothing. The
worst hold path is still a PHY input into a partition, whose placed view
has no clock tree behind its hold arcs.

.. list-table::
   :header-rows: 1

   * - stage (placed views)
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - lclk group (ps)
     - overflow
     - open supply pins
   * - global route, gr-2
     - -574.4
     - -7,145
     - -263.5
     - -143.6
     - 0
     - 10,770
   * - global route, gr-3
     - -421.8
     - -4,022
     - -249.2
     - +0.9
     - 0
     - 0

Detailed routing was not started again. Its first pass alone takes 13
minutes on 6 threads, the timing on the placed views is not near closure,
and the routed partition views had not appeared.

Not run or not checked: routing on the routed partition views, signoff's
routing and layout checks, drc and lvs of the GDS, and the drop on the grid.
