Kit-update ECO
==============

The kit update is derived at build time by ``flow/kit_update.py`` from the
installed kit (``make kit-update``): the banned cells by query in the Liberty,
and the capacitance of M1 to M7 raised by 10% in the flow's RC settings and in
the extraction rules, both written into ``build/kit_update/``. The ECO stages
(``flow/eco.mk``) start from a level's frozen final database and write under
``build/<level>_eco/``. The specification's section Kit update states how each
ban is read and lists the cells.

Development run of the partition
--------------------------------

The scripts were developed and run on a copy of the partition's frozen
database of run signoff-3, the one that stood when the work began; they have
not yet been run on signoff-4's. The frozen layout held 229 banned instances
(227 four-input AOI and OAI gates, 2 SLVT flops of the smallest drive). At the
raised capacitance it read -18.9 ps of setup at ``SS`` before repair. The ECO
split each gate into an allowed three-input gate and a two-input gate, swapped
the flops, repaired setup and hold and routed the changed nets incrementally
(the route stage took 45 minutes on 4 threads). ``build/rxl_link_eco/
eco_changes.txt`` (``flow/eco_changes.py``, against the frozen DEF, fill and
taps aside)::

  cells_added 227
  cells_removed 0
  cells_resized 254
  cells_moved 2
  nets_rerouted 1527
  changed_instances 481

``make check-banned`` passed on the ECO layout and failed on the frozen one
(229 banned instances), as it should. On signoff-4's frozen partition it finds
128 banned instances. The ECO configuration's sign-off run
(``signoff/rxl_link_eco.toml``) gave::

  PASS  slack        setup_slack_ns=0.00304 hold_slack_ns=0.004033
  FAIL  routing      opens: 1 of 31649 signal nets open: lclk (port lclk on M5 ... does not reach clkbuf_0_lclk/A)
  FAIL  lvs          opens: the same net
  FAIL  parasitics   lclk has no or partial parasitics
  ERROR record       runs/signoff.csv has no row for rxl_link-eco
  SIGNOFF FAIL rxl_link-eco (not signed off): 25 passed

The incremental route left the clock port's wire to the root buffer open.
That is the one fault before the partition's ECO can sign off. The top's ECO
has not been run: it needs the top's closed database and the partition's ECO
views.

Partition ECO on signoff-4's database
-------------------------------------

The ECO stages were run on signoff-4's frozen partition (``make
eco-final-rxl_link``, 8 threads). The frozen layout holds 128 banned
instances (114 four-input AOI and OAI gates, 14 SLVT flops of the smallest
drive). At the raised capacitance it read -15.6 ps of setup at ``SS`` and
+0.5 ps of hold at ``FF`` before repair::

  kit_eco: 14 cells swapped, 114 gates split
  kit_eco: repair added 0 cells, resized 0 and swapped the flavor of 24
  kit_eco: repaired slow setup 2.2 ps, hold 19.7 ps
  kit_eco: 242 cells changed, 693 nets to route again

The incremental detailed route stopped in its third pass, 18 minutes in, on
a register's pin beside a split gate, on a net that the ECO had not touched::

  [ERROR DRT-1231] Pin g_lane\[7\].u_lane.u_deskew_fifo.g_word\[1\].word_q\[4\]$_DFF_P_/SI does not have access point

The stage was given a retry: destroy that pin's net and run the router again
in the same session. The second run went through all 64 passes and ended
with 494 violations, 468 of them M1 and M2 spacing between clock nets of the
deskew and staging gates and the supply rails, where the first run had
reached 533 after two passes and was falling. A router run after a failed
one in the same session does not start from a clean state, so the retry was
taken out again. The next attempt runs each retry in a fresh session from a
database written before the router starts. The partition's ECO has no
sign-off yet, and the top's ECO was not run.

Run kit-eco-2: the route in sessions of its own
-----------------------------------------------

The route stage was split. The first session makes the edits and the
incremental global route and writes ``route_guided.odb``. The detailed route
runs in a session of its own (``flow/eco_detail.tcl``), which lists the net
of a pin that lost its access point and exits, and ``flow/eco_detail.sh``
runs it again in a new session up to four times. The first try of the new
session on signoff-4's partition (4 threads) still started with M1 and M2
spacing at the rails::

  Viol/Layer          M1     M2
  Metal Spacing      148    342     (kit-eco-1, first pass)

Those markers sat on the vias at the clock gates' output pins, on nets that
the ECO had not changed. Read back from a routed database, the tree's
double-spacing rule applies to those vias too, which the first route had
exempted. The detailed route session now takes the rule off every net
before it starts (213 nets); rerouted clock wires then take the kit's own
spacing. The route went through in 16 minutes with no pin lost and no
violation::

  kit_eco: 14 cells swapped, 114 gates split
  kit_eco: repaired slow setup 2.2 ps, hold 19.7 ps
  kit_eco: 242 cells changed, 693 nets to route again
  eco_route: double spacing taken off 213 nets
  eco_route: 0 violations after detailed routing

The rest of the ECO stages ran (flavor swaps, fill, GDS, views). Sign-off of
this development run, in a scratch checkout whose RTL already held the
read-wins arbitration, so that its RTL check compares signoff-4's netlist
with the newer RTL and fails for that reason alone, gave::

  FAIL  slack    setup/func/SS: -0.002614 ns, phy_rxd[149] to g_lane[9].u_lane.captured[5]$_DFF_P_/D
  FAIL  frozen   placement: 8 changes (capture flops of lane 10 resized by the repair and legalised)

Routing, LVS, DRC, electrical and drop passed. The PHY capture paths lost
4.5 ps of setup from the repair to the routed extraction, under the raised
capacitance, and the repair holds those paths' cells as they are. The
``[frozen]`` exceptions name instances of one netlist, so they are written
again for each frozen database. This run was not recorded in
``runs/signoff.csv``.

Run kit-eco-3: the top's ECO on top-10 (development run)
--------------------------------------------------------

The top's ECO stages were run for the first time, by their scripts in a
scratch checkout, on top-10's frozen database with kit-eco-2's partition
views (6 threads). The first try stopped in legalisation (DPL-0033): 24
banned SLVT flops of the smallest drive took the next drive, one site
wider, and 22 of them are the slice registers that the floorplan fixes
beside the partition pins. A changed cell that the floorplan fixed may now
move for legalisation and is fixed again where it lands
(``flow/eco_route.tcl``). The second try::

  kit_eco: before slow setup -24.4 ps, hold 15.2 ps
  kit_eco: 124 banned instances (99 OAI22, 1 AOI211, 24 SDFHx1 SLVT)
  kit_eco: 24 cells swapped, 100 gates split
  kit_eco: repaired slow setup 4.1 ps, hold 15.2 ps
  kit_eco: 234 cells changed, 566 nets to route again
  eco_route: 0 violations after detailed routing          (14 minutes)
  eco: setup round 7, 1 cells faster, worst -1.0 ps
  eco: 2 drivers of pins over their slew limit one flavor faster

Its sign-off (``signoff/agung_rxl_eco.toml``, not recorded) kept the frozen
outline, pins and pin order (``frozen`` passed) and failed on three points
besides the port-buffer tool row, which has no pending row in this
configuration yet::

  FAIL  slack       setup/func/SS: -0.000989 ns, u_token_return.train[1]$_SDFF_PN1_/QN
                    to u_token_return.head[8]$_SDFFE_PN0P_/D; 1 of 10550 endpoints
  FAIL  electrical  slew/func/SS: clkbuf_leaf_31_lclk_split_1/A 0.3229 ns (at most 0.32)

The setup miss is one token-return path that the flavor swaps could not
finish (the same cell went faster in every round); the slew is the input
of a split leaf buffer of the strip's tree, on a long clock net that the
raised capacitance took 3 ps over the limit, which the ECO's slew step did
not see in the flow's extraction. Power, drop, ``levels`` and ``record``
could not run (ERROR), since they need the partition ECO's own sign-off
report, which kit-eco-2 in its scratch checkout did not leave where this
configuration looks. DRC, LVS, routing, clocks, the benches and the
mutants passed (24 checks). Next: repair
setup once more on the routed database as the hold stage does, with the
flow's slew limit on clock nets held 5% tighter as for data pins.

Run kit-eco-4: the partition's ECO on signoff-10
-------------------------------------------------

The partition's ECO ran on main from signoff-10's frozen database, which now
holds the read-wins arbitration and 174 SLVT capture flops of the smallest
drive (8 threads). The detailed route needed a second session for one pin
without an access point, then routed clean::

  kit_eco: before slow setup -4.3 ps, hold 8.7 ps
  kit_eco: 419 banned instances (174 SDFHx1 SLVT, 151 OAI22, 49 AOI211, 42 AOI22, 3 OAI22 SLVT)
  kit_eco: 174 cells swapped, 245 gates split
  kit_eco: repaired slow setup 4.9 ps, hold 8.7 ps
  eco: setup round 0, 0 cells faster, worst -2.6 ps

The ``[frozen]`` exceptions were written by ``make eco-frozen-except`` from
the ECO's changed cells: 96 banned flops that took the next drive and moved,
and one buffer that the repair widened. Sign-off, recorded
(``runs/rxl_link/signoff_kit_eco4.txt``), passed ``frozen``, electrical,
DRC, LVS, drop and the benches, and failed twice::

  FAIL  slack   setup/func/SS: -0.002565 ns, phy_rxd[77] to g_lane[4].u_lane.captured[13]$_DFF_P_/D
  FAIL  clocks  port_skew/func/SS/lclk: 0.047426 ns (at most 0.04705), g_lane[2].u_lane.captured[7]$_DFF_P_/CLK;
                13 of 1104 port registers over

Both are the PHY capture window again. The next drive of the SLVT scan flop
(``SDFHx2``) needs 22.5 ps of setup at ``SS`` where ``SDFHx1`` needed
14.1 ps, and every other cell on the failing path is SLVT already, while
its hold at ``FF`` is 11.4 ps. Timed in place on the routed database, the
allowed flops of the old footprint were worse (``SDFHx1`` LVT -8.0 ps,
RVT -18.6 ps). The added wire capacitance delays the tree's mean more than
the short lane branches, so lane 2's capture flops, 45.5 ps ahead of the
mean on the frozen layout, came out 47.4 ps ahead.

=====================  ==============  ===============
figure                 signoff-10      kit-eco-4
=====================  ==============  ===============
setup at ``SS``        +7.2 ps         -2.6 ps
hold at ``FF``         +3.2 ps         +1.2 ps
port skew at ``SS``    45.5 ps         47.4 ps
cell area              4,773.8 um2     4,789.2 um2
power at ``SS``        30.2 mW         30.5 mW
static drop            0.46%           0.47%
=====================  ==============  ===============

Changed against the frozen layout (``flow/eco_changes.py``): 245 cells
added, 463 resized, 97 moved, 0 removed, 1,894 nets routed again, 708
changed instances in all (the sign-off counts 805, with the flavor swaps of
the stages after the route).

Run kit-eco-5: the partition's ECO with the capture-path steps
--------------------------------------------------------------

Three steps were added to the ECO's route stage against kit-eco-4's misses
(``flow/kit_eco_route.tcl``): a banned flop also tries the allowed flavors of
its own footprint, timed in place; hold cells come off the capture paths
whose setup, less the 8 ps that the route takes, scores under the balance
target; and a capture lane that stands more than 45 ps ahead of the tree's
mean is tried one flavor later, kept only if its flops keep the hold margin::

  kit_eco: 0 banned flops took an allowed flavor of their own footprint
  balance: 4 cells removed
  kit_eco: early_clkbuf_lane_2 left as BUFx12f_ASAP7_75t_L, skew 45.9 ps (45.9 later, hold 0.4 ps)
  kit_eco: repaired slow setup 6.9 ps, hold 8.7 ps
  eco: setup round 0, 0 cells faster, worst 4.7 ps

No flop found a better flavor of its own footprint: the next drive in SLVT
scored best everywhere. Removing 4 hold cells mended the setup. The lane
step changed no lane, and it could not have: it reads the lane's new arrival
without updating the timer's arrivals first, so every trial reads the old
skew and is undone. The step now updates the arrivals first. It would not
have changed a lane in this run either, since every trial left the lane's
flops under the 3 ps hold margin (-0.2 to 2.9 ps), and that reading does not
depend on the stale arrivals. The flow's final report read
setup +4.6 ps and hold +1.8 ps. Sign-off, recorded
(``runs/rxl_link/signoff_kit_eco5.txt``), passed slack, ``frozen`` (101
exceptions written by ``make eco-frozen-except``: 97 widened flops that
moved and the 4 hold cells), electrical, DRC, LVS and drop, and failed only
on port skew::

  FAIL  clocks  port_skew/func/SS/lclk: 0.047421 ns (at most 0.04705), g_lane[2].u_lane.captured[7]$_DFF_P_/CLK
  SIGNOFF FAIL rxl_link-eco (not signed off): 28 passed; failed: clocks

=====================  ==============  ===============
figure                 kit-eco-4       kit-eco-5
=====================  ==============  ===============
setup at ``SS``        -2.6 ps         +4.6 ps
hold at ``FF``         +1.2 ps         +1.8 ps
port skew at ``SS``    47.4 ps         47.4 ps
changed instances      708             755
=====================  ==============  ===============

Changed against the frozen layout: 245 cells added, 4 removed, 506
resized, 97 moved, 1,901 nets routed again, 755 changed instances (the
sign-off counts 852). The port skew is 0.4 ps over; the frozen layout leaves
1.6 ps of headroom, which the raised capacitance takes.

Run kit-eco-6: the top's ECO on top-11
--------------------------------------

The top's ECO ran on top-11's frozen database with kit-eco-5's partition
views (6 threads), and routed clean in one session::

  kit_eco: before slow setup -27.9 ps, hold 13.5 ps
  kit_eco: 111 banned instances (99 OAI22, 1 AOI211, 11 SDFHx1 SLVT)
  kit_eco: 11 cells swapped, 100 gates split
  kit_eco: repaired slow setup 7.4 ps, hold 13.5 ps
  kit_eco: 229 cells changed, 539 nets to route again
  eco: setup round 0, 120 cells faster, worst -49.6 ps
  eco: setup round 7, 43 cells faster, worst -44.1 ps

Its sign-off (``runs/agung_rxl/signoff_kit_eco6.txt``) passed DRC, LVS,
drop and the benches and kept the frozen outline, pins and pin order, and
failed setup by 44.1 ps on 43 paths, and ``levels``, since the partition's
ECO sign-off fails, besides the port-buffer ``tool:`` row. Hold passed by
0.03 ps::

  FAIL  slack   setup/func/SS: -0.044088 ns, g_slice[2].u_slice.access_valid_out$_SDFF_PN0_/QN
                to g_slice[0].u_slice.read_data[21]$_SDFFE_PN0P_/D; 43 of 10550 endpoints miss
  FAIL  levels  rxl_link: build/signoff/rxl_link-eco/report.json says FAIL
  SIGNOFF FAIL agung_rxl-eco (not signed off): 27 passed; failed: slack, levels; open: electrical

The failing paths are the strip's long cross-slice paths, which top-11
closed with +2.5 ps. Their launch flops were banned SLVT scan flops of the
smallest drive and took the next drive (61.5 ps from clock to output at
``SS`` on the worst path), one of their gates was split, and their long
wires carry the raised capacitance. The repair before the route estimated
+7.4 ps and the route read -49.6 ps; the flavor swaps after it stopped at
-44 ps with every cell of the worst path already SLVT. The next step is a
setup repair on the routed database with its extracted parasitics, with the
new cells' nets routed again, as the frozen top's hold stage does.

Changed against the frozen layout: 108 cells added, 298 resized, 10 moved,
0 removed, 648 nets routed again, 406 changed instances. With eight
partitions of kit-eco-5 (755 each), the block changes 6,446 instances.

Run kit-eco-8: capture lanes by a smaller drive
-----------------------------------------------

The port-skew step of the partition's route stage now tries every smaller
drive and later flavor of a lane's clock buffer (``BUFx12f``, ``BUFx10`` and
``BUFx8`` in each flavor) and keeps the one that reaches the target with the
most hold, or else the least skew, as long as the lane keeps 1 ps of hold at
``FF``. With the arrivals brought up to date, the step read six lanes over
45 ps before the route, and a flavor step moved a lane by about 6 ps at
``SS`` for about 2.5 ps of its hold::

  kit_eco: early_clkbuf_lane_2 as BUFx12f_ASAP7_75t_R, skew 40.4 ps, hold 0.7 ps
  kit_eco: early_clkbuf_lane_2 as BUFx10_ASAP7_75t_SL, skew 45.5 ps, hold 2.0 ps
  kit_eco: early_clkbuf_lane_2 from BUFx12f_ASAP7_75t_L to BUFx10_ASAP7_75t_SL, skew 46.3 -> 45.5 ps, hold 2.0 ps

Sign-off (4 threads, ``/var/cache`` scratch, not recorded) passed slack
(+4.4 ps, +1.9 ps) and failed port skew at 48.0 ps on lane 0, which the step
had left alone, and ``frozen``, whose clock-tree list did not yet allow the
lane buffers. Lanes 0 to 3 hang from one trunk buffer, and when lanes 1 to
3 took the smaller ``BUFx10`` the trunk sped up and lane 0 came earlier
(46.4 ps in kit-eco-5, 48.0 ps here); lanes 1 to 3 gained nothing at
sign-off. The step now runs in passes against a new mean until no lane
changes, and ``flow/frozen_except.py`` lists each stepped lane buffer as a
clock-tree exception.

Run kit-eco-9: lane passes to 44.5 ps
-------------------------------------

The step ran in passes to a target of 44.5 ps (sign-off read lane 2 of
kit-eco-5 1.1 ps further ahead than the step does on that layout). Eight
lanes changed in the first pass and none in the second. Sign-off (scratch,
not recorded) passed ``frozen`` with the eight lane buffers excepted, setup
at +1.7 ps and hold at +1.0 ps, and failed port skew at 47.33 ps against
47.05 on lane 3, with 7 of 1,104 port registers over. Its DRC and LVS
failures in that run came from a GDS that was not written again after the
ECO was rebuilt, and say nothing of the layout. Per lane, at sign-off:

====  ============  ==================  ==============
lane  skew (ps)     setup at SS (ps)    hold at FF (ps)
====  ============  ==================  ==============
0     47.1          +1.8                +1.9
1     47.2          +3.0                +1.5
2     43.0          +5.9                +2.0
3     47.3          +1.7                +1.0
8     43.1          +6.0                +1.9
9     38.9          +7.5                +3.2
10    39.3          +8.1                +3.0
11    38.9          +5.5                +2.6
====  ============  ==================  ==============

Lanes 0, 1 and 3 sit between the skew limit, a setup of under 3 ps and a
hold of 1 to 2 ps. The window is that narrow because the kit update bans
the ``SLVT`` ``SDFHx1`` that 174 of the 256 capture flops took in the frozen
layout: its replacement ``SDFHx2`` needs 22.5 ps of setup at ``SS`` against
14.1 ps, and the ``LVT`` ``SDFHx1`` leaves less hold. The step's candidates
moved a lane by 0.5 to 6 ps, and the ones that reached the target took the
lane's hold under 1 ps. ``BUFx12`` was then added to the candidates, which
moves a lane by about 2 ps.

Run kit-eco-7: the top's setup repair on its routed database
-------------------------------------------------------------

The top's ECO took a repair stage on its routed database between the route
and the flavor swaps, the one the frozen top has for hold
(``flow/top_hold.tcl``), with a setup repair ahead of the hold repair when
the level sets ``route_setup_margin`` (8 ps for ``agung_rxl_eco``). It ran
on top-11 with kit-eco-5's views (5 threads, scratch). The resizer stopped
the session twice before it ran through: buffer removal ended in signal 11
(``stitchTrees``), and buffering stopped with RSZ-0074 on the two-pin output
net of the resized launch flop of the worst path, also with fresh guides::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'g_slice\[2\].u_slice.access_valid_out$_SDFF_PN0_/QN' and net '_00826_' ...: found route to 1 pins, expected 2

The repair now skips buffer removal, and where RSZ-0074 names a net, the
cells on it get their masters back and keep them, and the repair starts
again. The stage then read::

  hold: before slow setup -60.6 ps, hold 13.4 ps
  hold: setup repaired slow setup -10.6 ps, hold 13.4 ps
  hold: repaired fast setup 138.3 ps, hold 8.0 ps
  hold: 66 cells changed, 138 nets to route again

Once those nets were routed, the flavor swaps read -48.0 ps and could not
move it: the worst path is the one of kit-eco-6, with every data cell SLVT.
Its wires tell why. The cross-slice paths run between repair buffers on M2,
89 to 117 um a hop, and each hop costs 89 to 122 ps at ``SS`` under the
raised capacitance, in the frozen layout and in the ECO alike (``place2886``
drives 117 um of M2 and 5 um of M3). The repair estimates every net it
touches from its guides and read those paths 38 ps better than the routed
extraction did. A trial that first split the long wires of the failing
paths with ``repair_design -max_wire_length 50`` estimated +7.3 ps and
routed at -407 ps; it was not kept.

==========================  ==============  ==============
figure, flow's last timing  kit-eco-6       kit-eco-7
==========================  ==============  ==============
setup at SS                 -44.1 ps        -48.0 ps
hold at FF                  0.0 ps          +8.1 ps
==========================  ==============  ==============

This is the third way that the top's ECO has tried on these paths, after
the repair before the route (kit-eco-3 and kit-eco-6) and the flavor swaps
after it (kit-eco-6). The miss stays open. The strip's long M2 runs were
built by the frozen top with 2.5 ps to spare, and 10% more capacitance on
them costs about 30 ps (-27.9 ps on the frozen wires before any cell
changed, kit-eco-6). Closing them takes new buffers placed and routed with
their wires on the upper layers, which the ECO's incremental route does
not control.

Run clean-2: both ECO levels from a clean checkout
--------------------------------------------------

The release run rebuilt both frozen levels in a fresh clone (the top with
the views that no longer carry the SDC's output load) and then both ECO
levels on them, at 8 threads (``runs/clean_signoff.txt``).

The partition's ECO took the same eight lane steps as kit-eco-9, with
``BUFx12`` on lanes 3, 8 and 11, and its flow read setup +1.7 ps and hold
+0.5 ps. Its sign-off, recorded, is open only on port skew, 0.13 ps over on
lane 1, with 4 of 1,104 port registers over::

  OPEN  clocks  port_skew/func/SS/lclk: 0.047182 ns (at most 0.04705), g_lane[1].u_lane.captured[12]$_DFF_P_/CLK
  SIGNOFF OPEN rxl_link-eco (not signed off): 27 passed; open: clocks

The top's ECO ran on the rebuilt top, whose strip paths start 25 ps short
under the raised capacitance. The repair before the route estimated
+3.0 ps, the route read -60.8 ps, and the setup repair on the routed
database met it this time: no net stopped the resizer, and the paths kept
their repair once routed::

  hold: before slow setup -60.8 ps, hold 11.3 ps
  hold: setup repaired slow setup 1.9 ps, hold 11.3 ps
  hold: 35 cells changed, 73 nets to route again
  eco: setup round 0, 0 cells faster, worst 1.8 ps

=========================  ==================  ==================
figure                     rxl_link-eco        agung_rxl-eco
=========================  ==================  ==================
banned instances, before   419                 109
replaced                   174 flops,          9 flops,
                           245 gates split     100 gates split
changed instances          792                 290
  added                    245                 140
  removed                  4                   0
  resized                  543                 150
  moved                    97                  9
nets routed again          1,900               676
=========================  ==================  ==================

With eight partitions the block changes 6,626 instances. ``make
check-banned`` finds no banned instance in either ECO layout.

The top's ECO sign-off, recorded, passes slack (setup +2.7 ps at ``SS``,
hold +7.9 ps at ``FF``), ``frozen``, DRC, LVS and drop, and is open only on
the port-buffer ``tool:`` row and on ``levels``, since the partition's ECO
is open rather than passed::

  SIGNOFF OPEN agung_rxl-eco (not signed off): 27 passed; open: electrical, levels

The routed setup repair that read its paths 38 ps too well on top-11's
database (kit-eco-7) held on this one. Why was not traced. One difference
is that no net stopped the resizer here (RSZ-0074), while in kit-eco-7 the
worst path kept the cells and wiring of its first stage. The top's setup at
sign-off is thin, and a rebuild of the frozen top can move it, as top-11
against clean-2 shows (+2.5 ps and +3.5 ps frozen). The sign-off counts 299
changed cells at the top against the flow's 290. The reason given here
before, the flavor swaps after the route, was wrong: every moved cell was
also resized, and the sign-off's figure equals the sum of the four kinds, so
it counts those cells twice (run clean-3 below).

Run kit-eco-10: the lane step to 0.5 ps of hold
-----------------------------------------------

After clean-2 the lane step's hold margin was lowered from 1 ps to 0.5 ps
and the partition's ECO run again on the same frozen partition (8 threads,
scratch worktree, not recorded). Lanes 0 and 1 then took ``BUFx12`` in
``SLVT`` as well::

  kit_eco: early_clkbuf_lane_1 from BUFx12f_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, skew 45.7 -> 43.5 ps, hold 0.6 ps
  kit_eco: early_clkbuf_lane_0 from BUFx10_ASAP7_75t_SL to BUFx12_ASAP7_75t_SL, skew 45.4 -> 43.9 ps, hold 0.9 ps
  kit_eco: lane pass 2, 0 lane buffers changed, worst lane skew 44.2 ps

Sign-off passed port skew at 45.94 ps, setup at +2.6 ps and hold at
+0.5 ps. It failed only because the pending row for port skew had nothing
left under it, and on ``record``, since the changed-cell count (883) was
not recorded. This is the change that closes the partition's ECO, and it is
in the flow from the commit after the release record. Both ECO levels must
be built and signed off again with it, the top's on the new partition
views; that was not done in this release, whose figures stay those of
clean-2.

=========================  ==============  ==============
figure                     clean-2         kit-eco-10
=========================  ==============  ==============
lane hold margin           1.0 ps          0.5 ps
port skew at SS            47.18 ps        45.94 ps
setup at SS                +1.7 ps         +2.6 ps
hold at FF                 +0.5 ps         +0.5 ps
=========================  ==============  ==============

Run clean-3: both ECO levels with the lane step at 0.5 ps
---------------------------------------------------------

Both levels, frozen and ECO, were built again from an empty build folder in
the workspace at 8 threads (``runs/clean3_signoff.txt``). The frozen levels
came out as in clean-2, with the same stage reports and sign-off figures. The
partition's ECO took the lane step of kit-eco-10, ten lane buffers in three
passes::

  kit_eco: early_clkbuf_lane_1 from BUFx12f_ASAP7_75t_L to BUFx12_ASAP7_75t_SL, skew 45.7 -> 43.5 ps, hold 0.6 ps
  kit_eco: lane pass 0, 8 lane buffers changed, worst lane skew 45.3 ps
  kit_eco: early_clkbuf_lane_0 from BUFx10_ASAP7_75t_SL to BUFx12_ASAP7_75t_SL, skew 45.4 -> 43.9 ps, hold 0.9 ps
  kit_eco: lane pass 2, 0 lane buffers changed, worst lane skew 44.2 ps

Its sign-off passed every check, port skew at 45.94 ps against 47.05, and
``--release`` passed as well::

  SIGNOFF PASS rxl_link-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rxl_link-eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The top's ECO ran on these partition views. Its routed repair met setup again
(-60.8 ps after the route, +2.6 ps repaired, 35 cells changed), and the
sign-off read +3.5 ps of setup and +7.9 ps of hold. It is open only on the
port-buffer ``tool:`` row; ``levels`` passes now that the partition's ECO is
signed off::

  SIGNOFF OPEN agung_rxl-eco (not signed off): 29 passed; open: electrical; not applicable: antenna, rebuilt, faults, record

=========================  ==================  ==================
figure                     rxl_link-eco        agung_rxl-eco
=========================  ==================  ==================
setup at SS                +2.6 ps             +3.5 ps
hold at FF                 +0.5 ps             +7.9 ps
port skew at SS            45.94 ps            33.10 ps
changed instances          786                 290
  added                    245                 140
  removed                  4                   0
  resized                  537                 150
  moved                    97                  9
nets routed again          1,900               676
sign-off's count           883                 299
=========================  ==================  ==================

Every moved cell was also resized, so the flow counts 786 and 290 instances,
while the sign-off's figure is the sum of the four kinds. With eight
partitions the block changes 6,578 instances (8 x 786 + 290).

Run clean-8: both ECO levels on the flow that meets the starting utilization
----------------------------------------------------------------------------

Run clean-8 (``runs/clean8_signoff.txt``, ``runs/rxl_link_utilization.rst``)
rebuilt both levels and both ECOs on the flow of commit c0b3db8. The kit
update found 382 banned instances in the partition (154 ``OAI22x1``, 49
``AOI211x1``, 42 ``AOI22x1`` and 137 ``SDFHx1`` SLVT; 6 flops took an allowed
flavor of their own footprint, 137 cells were swapped and 245 gates split) and
106 in the top. The partition ECO's new routed lane step took lanes 10 and 13
one flavor later (lane 10 from 47.9 ps to 42.0 ps ahead of the mean, lane 13
from -0.3 ps to +6.0 ps of setup), and the top ECO's launch-clock step took
the strip's launch registers of ``u_link2/cfg_enable`` and
``u_link7/cfg_enable`` one flavor faster::

  SIGNOFF PASS rxl_link-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN agung_rxl-eco (not signed off): 29 passed; open: electrical; not applicable: antenna, rebuilt, faults, record

=========================  ==================  ==================
figure                     rxl_link-eco        agung_rxl-eco
=========================  ==================  ==================
setup at SS                +1.4 ps             +1.2 ps
hold at FF                 +2.6 ps             +8.1 ps
port skew at SS            44.91 ps            22.92 ps
changed instances          841                 278
  added                    245                 128
  removed                  18                  0
  resized                  578                 150
  moved                    49                  7
nets routed again          1,813               641
sign-off's count           890                 285
=========================  ==================  ==================

With eight partitions the block changes 7,006 instances (8 x 841 + 278).
The frozen partition under these ECOs failed its own sign-off on port skew
(47.81 ps), which is why clean-8 is not a release; both ECO layouts have no
banned instance (``make check-banned``).

Run clean-9: both ECO levels of release 1.2
-------------------------------------------

Run clean-9 (``runs/clean9_signoff.txt``) rebuilt both levels and both ECOs
from an empty build folder on commit e840af1, whose frozen partition already
has the routed lane step. The kit update found 387 banned instances in the
partition (154 ``OAI22x1``, 49 ``AOI211x1``, 42 ``AOI22x1`` and 142
``SDFHx1`` SLVT; 142 cells were swapped and 245 gates split) and 109 in the
top (99 ``OAI22x1``, one ``AOI211x1`` and 9 ``SDFHx1`` SLVT). The partition
ECO's lane step took lane 14 one flavor later (setup from +1.8 ps to +8.0 ps,
43.0 ps to 37.1 ps ahead of the mean), and the top ECO's launch-clock step
took the launch register of ``u_link2/cfg_enable`` one flavor faster (setup
from -2.3 ps to +3.5 ps)::

  SIGNOFF PASS rxl_link-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN agung_rxl-eco (not signed off): 29 passed; open: electrical; not applicable: antenna, rebuilt, faults, record

=========================  ==================  ==================
figure                     rxl_link-eco        agung_rxl-eco
=========================  ==================  ==================
setup at SS                +3.8 ps             +3.5 ps
hold at FF                 +2.4 ps             +8.1 ps
port skew at SS            45.24 ps            24.11 ps
changed instances          763                 292
  added                    245                 135
  removed                  25                  0
  resized                  493                 157
  moved                    55                  9
nets routed again          1,838               711
sign-off's count           818                 301
=========================  ==================  ==================

With eight partitions the block changes 6,396 instances (8 x 763 + 292).
Both ECO layouts have no banned instance (``make check-banned``), and
``signoff run --release`` passes ``rxl_link-eco`` and fails ``agung_rxl-eco``
only on the port-buffer ``tool:`` row.

Run top-12: the top's ECO on the rebuilt frozen top
----------------------------------------------------

Run top-12 rebuilt the frozen top from its tree stage (``runs/agung_rxl_cts.rst``)
and then its ECO on clean-10's partition ECO. The kit update banned 122
instances of the top (88 ``OAI22x1`` RVT, 12 ``OAI22x1`` SLVT and 22
``SDFHx1`` SLVT): 22 cells were swapped and 100 gates split. After the
routed repair and its hold route, the flavor swaps stopped at -4.7 ps on
``u_token_return.spare[7]``::

  eco: setup round 1, 2 cells faster, worst -4.7 ps
  ...
  eco: setup round 7, 1 cells faster, worst -4.7 ps

Every data cell on that path was SLVT already, and the gate that drives its
longest wire (``_15015_``, ``OAI21x1``, 15.8 fF, 178 ps of slew) is the
largest of its kind. The launch register ``u_token_return.tokens[24]``,
on a leaf of ten registers, was clocked at 620.7 ps at ``SS`` and the
capture register at 525.3 ps, so the path lost 95 ps to the tree. The ECO stage of this level
(``flow/top_kit_eco.tcl``) now ends with a clock step for such registers: the
launch register's leaf clock buffer goes one flavor faster, then the capture
register's one flavor slower, and each swap stays only if the endpoint gains
and the other registers on that buffer keep 3 ps of setup and 4 ps of hold
where the swap takes from them. The first version judged every pin in both
directions, so the failing path itself refused the launch swap; a clock that
comes earlier only takes setup from the paths that its registers capture and
hold from those that they launch::

  eco: u_token_return.spare[7]$_DFF_P_/D clock clkbuf_leaf_40_lclk_regs now BUFx12f_ASAP7_75t_SL, setup -3.6 ps from -4.7 ps
  eco: u_token_return.spare[7]$_DFF_P_/D clock clkbuf_leaf_135_lclk_regs now BUFx12f_ASAP7_75t_R, setup 3.6 ps from -3.6 ps

The frozen top's ECO stage is unchanged, and its frozen database was kept.

Sign-off (``runs/agung_rxl/signoff_top12_eco.txt``) gave SIGNOFF OPEN, with
29 checks passing, the frozen check among them, and only the port-buffer
``tool:`` row open::

  SIGNOFF OPEN agung_rxl-eco (not signed off): 29 passed; open: electrical; not applicable: antenna, rebuilt, faults, record

=========================  ==================
figure                     agung_rxl-eco
=========================  ==================
setup at SS                +3.6 ps
hold at FF                 +6.2 ps
port skew at SS            38.76 ps
changed instances          296
  added                    126
  removed                  0
  resized                  170
  moved                    20 (also resized)
nets routed again          702
sign-off's count           316
=========================  ==================

With eight partitions of clean-10 (511 changed instances each) the block
changes 4,384 instances. Neither ECO layout has a banned instance
(``make check-banned``), and the own checks passed on both ECO layouts
(``runs/agung_rxl/own_checks_top12_eco.txt``).

Runs eco-try-1 and eco-try-2: a capture flop's own flavor before the lane step
------------------------------------------------------------------------------

Run clean-11's partition ECO missed hold at ``FF`` by 0.48 ps on
``g_lane[15].u_lane.captured[13]``. Its routed timing stage had clocked lane
15 one flavor later for one flop, ``captured[10]``, which had kept the
``SDFHx1`` footprint as RVT when the kit banned its SLVT flavor and missed
setup by 1.2 ps with every cell on its path SLVT. On that database the
flop's LVT flavor read +4.5 ps of setup and +2.8 ps of hold, but the setup
swaps refused it, since 2.8 ps is under the ECO's hold margin of 3 ps.

The frozen partition was built again from an empty build folder at 8
threads. Every stage figure and its final report equal clean-11's (tree
stage -23.4 ps of setup and -27.5 ps of hold; final report setup +0.9 ps at
``SS``, hold +0.8 ps at ``FF``). Two ECOs then ran on it with
``make eco-final-rxl_link THREADS=8``:

* eco-try-1: the timing stage, under the kit update, first tries the allowed
  flavors of each capture flop whose path scores under the setup margin, with
  the fill stage's score and guards. ``captured[10]`` took LVT and lane 15
  stayed::

    capture: g_lane[15].u_lane.captured[10]$_DFF_P_/D SDFHx1_ASAP7_75t_R -> SDFHx1_ASAP7_75t_L, score -1.2 -> 4.5 ps

  The lane step then took lanes 4, 12 and 14, which met setup (+2.7, +2.4
  and +2.1 ps) but not the ECO's 3 ps margin, into hold misses, and the swaps
  after it left lane 4's ``captured[4]`` (an ``SDFHx2`` SLVT, the kit's
  replacement) at -0.2 ps::

    eco: early_clkbuf_lane_4 from BUFx12f_ASAP7_75t_L to BUFx12f_ASAP7_75t_R, setup 2.7 -> 9.2, hold 0.8 -> -2.0, skew 36.0 -> 29.9 ps

  Final report: setup +1.6 ps, hold -0.2 ps.

* eco-try-2 (commit 6df4191): under the kit update, a lane that meets setup
  and the skew limit is clocked later only where it keeps the kit's lane hold
  margin (0.5 ps) at ``FF``. No lane stepped::

    eco: early_clkbuf_lane_4 left at BUFx12f_ASAP7_75t_L, one flavor later gave setup 9.2, hold -2.0, skew 29.9 ps
    eco: early_clkbuf_lane_12 left at BUFx12f_ASAP7_75t_L, one flavor later gave setup 8.6, hold -1.5, skew 29.2 ps
    eco: early_clkbuf_lane_14 left at BUFx12f_ASAP7_75t_L, one flavor later gave setup 8.4, hold 0.5, skew 29.5 ps
    eco: 0 lane clock buffers one flavor later

  Final report: setup +1.8 ps at ``SS``, hold +0.3 ps at ``FF``; 500 changed
  instances (116 added, 1 removed, 383 resized, 121 moved; 1,327 nets routed
  again). ``make eco-frozen-except`` wrote 123 exceptions, committed with the
  change. Sign-off without ``--record`` passed 29 checks, slack and frozen
  among them (setup +1.804 ps, hold +0.289 ps), and failed only the record
  check, whose figures are release 1.2.1's (621 changed cells against 636;
  ``runs/rxl_link/signoff_ecotry2.txt``).

The frozen level has no banned cells, and both changes are taken only under
the kit update, so the frozen partition's timing stage is as signed off.

Run clean-16: a partition input of the top ECO after the repeatable partition
----------------------------------------------------------------------------

Clean-16 was the first top built on the repeatable partition. Its top ECO
failed sign-off's slack check by one endpoint::

    fail setup/func/SS: -0.001093 ns (at least 0), g_slice[0].u_slice.cfg_train_timeout[0]$_SDFFE_PN1P_/QN to u_link0/cfg_train_timeout[0]; 1 of 10556 endpoints miss

The partition's ECO view gives that input a setup arc of 512.4 ps at ``SS``
(498.9 ps in the frozen view), so the path from the strip register has
84 ps of data against a capture clock that reaches the partition 317 ps
before the strip's leaf. The ECO stage had already taken the launch
register's leaf clock buffer to SLVT (-6.2 to -1.1 ps). Every data cell on
the path was SLVT, and the four trunk buffers above ``u_link0`` were already
RVT, so neither the flavor swaps nor the partition's clock step had anything
left to give::

    eco: u_link0/cfg_train_timeout[0] launch clock clkbuf_leaf_181_lclk_regs now BUFx12f_ASAP7_75t_SL, setup -1.1 ps from -6.2 ps

The launch clock's buffer one level up, ``clkbuf_4_0__f_lclk_regs_split_0``,
took 84.7 ps at a 79 ps input slew. Commit 697ca1f adds a step to the top's
kit-update ECO alone: where a partition input still has less than the ECO's
setup margin after the leaf step, the leaf's driver goes one flavor faster,
and it stays only if the endpoint gains and each of the registers below it
keeps the setup and hold margins of the other swaps at both corners. The
frozen top's timing stage is unchanged, so only the top ECO's stages from
``4_eco`` on ran again in clean-16's build folder::

    eco: u_link0/cfg_train_timeout[0] upper launch clock clkbuf_4_0__f_lclk_regs_split_0 now BUFx24_ASAP7_75t_SL (41 registers), setup 9.5 ps from -1.1 ps

.. list-table::
   :header-rows: 1

   * - ``agung_rxl-eco``
     - before (commit 89d70c2)
     - after (commit 697ca1f)
   * - sign-off
     - FAIL on slack, open on the ``tool:`` row
     - OPEN, only on the ``tool:`` row
   * - setup at ``SS``
     - -1.1 ps
     - +7.1 ps (``u_link1/cfg_train_timeout[0]``)
   * - hold
     - +8.0 ps
     - +8.0 ps
   * - changed cells, flow and sign-off
     - 314 and 347
     - 315 and 348

Flat timing of the old ECO layout had passed this path, since it reads the
partition's own wires in place of the view's margins
(``runs/agung_rxl/signoff_clean16_eco_first.txt``,
``runs/agung_rxl/signoff_clean16_eco.txt``). No ``make signoff`` from an
empty build folder has run on commit 697ca1f yet.
