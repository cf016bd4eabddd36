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

The first pass showed about as many violations as route-1 at each tenth of
the die, so the crowding was not their main cause.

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
     - RESULT
     - RESULT

Not run or not checked: routing on the routed partition views, signoff's
routing and layout checks, drc and lvs of the GDS, and the drop on the grid.
