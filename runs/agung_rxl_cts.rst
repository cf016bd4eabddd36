agung_rxl clock tree at 941 ps
==============================

The top's ``lclk`` tree has two branches from the north-centre pin. The
strip's registers and clock gates get the tree builder's own tree. The eight
partition clock pins hang on a trunk of their own, a binary tree of
``BUFx12f`` repeaters along the bottom row of the strip, one every 62.5 um
or less, so that every branch of a level has the same length and the same
cells. Its last repeater stands over the partition's clock pin. The earlier
of the two branches is then delayed at its root with a chain of ``BUFx4``
cells, until the partitions' capture flops (pin arrival plus the partition's
insertion delay) sit at the strip's mean arrival at ``SS`` within 10 ps. The
constraints are read again with ``clock_tree_built`` set, and setup and hold
are repaired at ``SS`` and ``FF``. ``rclk`` gets the tree builder's tree from
its east pin.

The partition's insertion delay is read from the rising
``max_clock_tree_path`` arc of ``lclk`` in its view of each corner. The
placed views are written with ideal clocks, so their arcs count from the
pin. Their tree arc (390 ps) is only the delay of the unbuffered clock net,
and the top takes their insertion as zero.

Run cts-1, on the placed views
------------------------------

The placed view gives ``lclk`` a pin capacitance of 1,683 fF, the whole
unbuffered net. The trunk's last stage into that load takes about 680 ps and
the wire to the pin another 160 to 200 ps, so the pins arrive at about
1,200 ps at ``SS``. The strip's tree needed 33 delay buffers to meet them::

  cts: partition trunk of 25 buffers
  cts: partition pins from 1144.5 to 1147.6 ps at SS, 0 trimmed
  cts: partitions' capture 669.7 ps from the strip's mean before balancing
  cts: 33 delay buffers, partitions' capture 1.7 ps from the strip's mean

Before repair every partition was within 9 ps of the mean at ``SS`` and
within 14 ps at ``FF``. After repair and legalization the even partitions
were 20 to 31 ps ahead of the odd ones (``runs/agung_rxl/cts1_balance.txt``).
The difference is all in the wire from the last repeater to the pin, whose
estimate swings with the 1.6 pF load. It is a property of the placed view
and is not expected with the routed one.

The 1.2 ns of clock latency then dominates the timing. The reset input
``lrst_n`` has its input delay at the mean arrival but its bound ignores
clock latency, so it reads -432 ps. The 5% derate on 1.2 ns of tree costs the
slice-to-slice paths about 90 ps after pessimism removal, so ``lclk`` itself
missed by 39 ps at global route. Hold at the partitions' PHY inputs fails by
up to 219 ps because the placed view's hold arcs have no clock tree in them.
None of this is judged here. The run decided only that the stages work and
that the trunk balances.

.. list-table::
   :header-rows: 1

   * - stage (placed views)
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - cells
   * - place
     - -21.9
     - -32.9
     - +11.0 (ideal)
     - not run
     - 18,284
   * - cts
     - -432.5
     - -5,867
     - -137.0
     - not run
     - 21,123
   * - global route
     - -472.1
     - -6,860
     - -218.8
     - 0
     - 21,650

Run cts-2, after the density change
-----------------------------------

The strip was placed again at a density of 0.35 (see the route record). The
tree came out the same way, with the pins 3 ps apart before balancing. The
first delay buffer made the strip 24 ps earlier, not later, because it
relieves the port's driver of the root buffer's load. The chain was therefore
sized from a default 20 ps stage, overshot, and took 6 buffers back on the
trunk side: 42 delay buffers in all. After repair (``runs/agung_rxl/cts2_balance.txt``)::

  corner   clock   registers     min_ps    mean_ps     max_ps
  slow     lclk         3980     1282.8     1324.5     1534.7
  fast     lclk         3980      757.4      790.4      970.8
  slow     rclk           77       88.5       89.3       90.1
  fast     rclk           77       50.3       51.1       51.8

The partitions' capture flops sit from -29.2 to +1.7 ps of the strip's mean
at ``SS`` and from -37.0 to -8.0 ps at ``FF``, so the even partitions miss the
30 ps window at ``FF`` by up to 7 ps, for the reason given above. The strip's
own registers spread over 250 ps, most of it in the late tail behind the
clock gates, which the tree builder balances only coarsely.

.. list-table::
   :header-rows: 1

   * - stage (placed views, density 0.35)
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - cells
   * - place
     - -7.4
     - -7.4
     - ideal
     - not run
     - 18,336
   * - cts
     - -539.4
     - -8,156
     - -139.2
     - not run
     - 21,730
   * - global route
     - -574.4
     - -7,145
     - -263.5
     - 0
     - 22,069

The ``lclk`` group fell from -39 to -144 ps at global route, on the long
slice-to-slice read paths, which the wider spread makes longer and which
the 5% derate on 1.3 ns of tree already burdens.

Run cts-3, with the chain sized from the second buffer
------------------------------------------------------

The stage delay is now measured on the second single buffer (24.5 ps). The
chain then landed in one step, and the supply nets were connected as the
route record describes::

  cts: partitions' capture 688.0 ps from the strip's mean before balancing
  cts: 1 delay buffers at the root of the strip, 712.5 ps left
  cts: 1 delay buffers at the root of the strip, 688.0 ps left
  cts: 28 delay buffers at the root of the strip, -7.1 ps left
  cts: 30 delay buffers, partitions' capture -7.1 ps from the strip's mean

.. list-table::
   :header-rows: 1

   * - run
     - delay buffers
     - lclk mean at SS (ps)
     - partitions from the mean, SS (ps)
     - partitions from the mean, FF (ps)
     - WNS after repair (ps)
   * - cts-2
     - 42
     - 1,324.5
     - -29.2 to +1.7
     - -37.0 to -8.0
     - -539.4
   * - cts-3
     - 30
     - 1,183.6
     - -29.7 to +1.5
     - -36.8 to -7.6
     - -391.3

The strip's ``lclk`` registers span 1,141.9 to 1,393.8 ps at ``SS`` around
the mean of 1,183.6 ps, and ``rclk``'s 77 registers 88.5 to 90.1 ps
(``runs/agung_rxl/cts3_balance.txt``).

Not checked here: the balance against the routed partition views, clock
slew at the partitions' pins, and flat timing.

Run top-8, the strip's wide nets split above the leaves
-------------------------------------------------------

Run top-7 fixed the configuration registers in the row at 118.8 um and
missed by 40.8 ps at global route on ``g_slice[4].cfg_train_timeout[2]`` into
``u_link4``. The tree stage already read -16.1 ps there. The launch clock of
that register came 104 ps after the strip's mean at ``SS``, the latest of all
3,988 registers::

  clkbuf_4_13__f_lclk_regs/Y (BUFx24)   30 loads  109.6 fF   35.4   499.9
  clkbuf_leaf_118_lclk_regs/A           slew 271.2 ps        88.7   588.6
  clkbuf_leaf_118_lclk_regs/Y (BUFx12f)  3 loads               41.1   629.7

The tree builder's net above the leaves (``clknet_4_13__leaf_lclk_regs``) ran
from x = 461 to 639 um with 30 leaf buffers, 8 of them clones from the leaf
split. In a strip 16 um tall, every second level of the tree builder's H-tree
splits in y, across a few um, so its last level still spans about 250 um of
the strip. Fourteen nets above the leaves spanned 100 to 240 um.

The split (``flow/clock_split.tcl``) now has a second pass. After the leaf
nets, each net of four or more buffers that spans more than 60 um is split
among clones of its driver, fed from the driver's input net. The groups are
formed from west to east so that each spans at most 60 um; the leaf split's
equal-count groups had left a leaf net of 4 loads over 142 um. The delay
chain at the root also overshot the 10 ps tolerance, from +10.3 to -14.0 ps in
one 24.5 ps stage, which took 13 ps of setup from the PHY inputs. The tree
stage now times the last delay buffer in each size from ``BUFx2`` to
``BUFx6f`` and each flavor, and keeps the one nearest the target
(``BUFx2_ASAP7_75t_SL``, -0.1 ps). Port registers standing 15 ps (was 25) after
the mean move up a stage, and repair buffers every wire longer than 100 um (a
143 um wire on M2 and M3 broke the slew limit in run top-6).

.. list-table::
   :header-rows: 1

   * - run
     - clone buffers
     - max register arrival after the mean, SS (ps)
     - WNS after the tree (ps)
     - WNS at global route (ps)
     - TNS at global route (ps)
   * - top-7
     - 68
     - 104.9
     - -16.1
     - -40.8
     - -123
   * - top-8
     - 103
     - 83.9
     - +6.8
     - -0.1
     - -0.1

At global route the worst path of top-8 is ``u_token_return.head[21]`` to the
port ``tk_link[2]`` (-0.1 ps), the PHY inputs read +0.8 ps, hold +4.8 ps, and
the router reports no overflow (``runs/agung_rxl/gr8_metrics.txt``). With
placement parasitics on that database the 43 port registers stand from -3.9
to +24.0 ps of the mean at ``SS`` and to +37.6 ps at ``FF``, against 47.05 ps.
The nets above the clones' level (two-way branches of the H-tree, 5 to 11
clones spanning up to 230 um) are left as built.

Run top-9, heavy nets split after the port registers move
---------------------------------------------------------

Run top-8 routed with one slew miss on a clock net: ``clknet_3_7_2_lclk_regs``
reached 12 loads over 206 um and 365 ps at ``SS``. The split had left it
within 60 um; the step that moves late port registers up a stage then hung
seven leaf buffers of the token return on it. That step is now followed by a
split of every net above the leaves with eight loads or more (2 clones).

Two other orders were tried on the same placement and dropped. Repeating the
upper pass until nothing changed split nets up to the root (140 clones) and
spread the registers from 439 to 709 ps at ``SS`` (top-8: 475 to 606 ps).
Splitting the two levels above the leaves from the bottom up (109 clones)
kept the spread, but the register that the port budgets refer to came 32 ps
later, and the PHY inputs read -27.2 ps at global route (TNS -33,138 ps).

.. list-table::
   :header-rows: 1

   * - run
     - clone buffers
     - registers at ``SS`` (ps)
     - WNS after the tree (ps)
     - WNS at global route (ps)
     - TNS at global route (ps)
     - hold at global route (ps)
   * - top-8
     - 103
     - 475.2 to 606.3
     - +6.8
     - -0.1
     - -0.1
     - +4.8
   * - top-9
     - 105
     - 479.3 to 606.2
     - +5.9
     - +7.8
     - 0
     - +11.5

At global route of top-9 the 43 port registers stand from -35.1 to +14.0 ps of
the mean at ``SS`` (placement parasitics). Top-9 was then routed and judged
(``runs/agung_rxl_signoff.rst``).

Run top-12, long clock nets repeated
------------------------------------

Run clean-10's top failed sign-off on one slew and one clock slew, both in
the strip's tree::

  fail slew/func/SS: 1 pins over; worst wire4004/A 0.3811 ns (at most 0.32)
  fail slew/func/TT: 64.746 ps (at most 60), g_slice[2].u_slice.lane_clear[11]$_SDFF_PN0_/CLK

``wire4004`` is a repeater that the tree builder put between
``clkbuf_2_2_0_lclk`` (x = 714 um) and a leaf buffer. The leaf split hung
two clones of that leaf buffer on the repeater's net, the upper pass then
split that net, and the repeater went to its westmost group at 407 um with
two clones at 549 and 622 um, all fed from ``clknet_2_2_0_lclk``. That net
then ran 307 um, 256 um of it on M4. No pass looked at the distance from a
driver to its loads, only at the span of the loads. The second miss is the
same fault at a leaf: ``wire4006`` stood 99 um from its four registers, whose
span (49 um) needed no split, and they saw 64.7 ps at ``TT``.

The tree stage now has three rules for that distance
(``flow/clock_split.tcl``):

- A split driver stays with its nearest group, and clones take the others,
  so its input wire grows least.
- The leaf pass also moves a leaf driver that stands more than 60 um from one
  of its registers to their centre, with no split.
- After the heavy-net split, every clock net whose driver stands more than
  200 um (x plus y) from a load gets a repeater halfway to the far loads'
  centre, which takes them over, and both nets are checked again. The longest
  net of clean-10's tree that passed (293 um) gave 169 ps at ``SS``.

On the same placement the tree stage added 4 repeaters, and the longest
driver-to-load distance fell from 307 to 200 um. The worst buffer input slew
that the stage estimates at ``SS`` is 178 ps (``runs/agung_rxl/cts12_log_lines.txt``).
The faster tree moved the strip's mean earlier, and the root took a fourth
delay buffer.

.. list-table::
   :header-rows: 1

   * - run
     - repeaters
     - longest reach (um)
     - WNS after the tree (ps)
     - WNS at global route (ps)
     - TNS at global route (ps)
     - hold at global route (ps)
     - overflow
   * - clean-10
     - 0
     - 307
     - +9.6
     - not kept
     - not kept
     - not kept
     - 0
   * - top-12
     - 4
     - 200
     - -12.9
     - -2.5
     - -9.6
     - +12.0
     - 0

After the tree, ``g_slice[0].u_slice.cfg_train_timeout[2]`` into ``u_link0``
missed by 12.9 ps: its launch clock came 6 ps later against the mean, and
the hold repair had put a third load on its output (+15 ps). Global route's
repair brought the worst path to -2.5 ps (``cfg_train_timeout[0]`` of slice 5
into ``u_link5``) and the PHY inputs to -1.7 ps, with no overflow
(``runs/agung_rxl/gr12_metrics.txt``, ``gr12_congestion.txt``), and the top
was routed from there.

Routed and signed off (``runs/agung_rxl/signoff_top12.txt``), the frozen top
passes the slew limits at every corner, and its worst register clock pin
reads 27.8 ps at ``TT`` against 60 (64.7 ps in clean-10). The electrical and
clock slew rows of clean-10 left the pending list.
