rxl_link starting utilization
=============================

The partition's outline is held at its size at RTL freeze, and its starting
utilization is 52.9% on that outline against the specification's 52% (the
check accepts 50.5% to 52.1%). The read-wins arbitration added 112 um2 of
cells after the freeze. ``make check-channels`` fails on it in runs clean-2
and clean-3.

Run util-1: synthesis without ABC's buffering and sizing (scratch)
------------------------------------------------------------------

Of the 3,739.5 um2 of cells that synthesis hands to the floorplan, 196 um2
are 2,690 ``BUFx2`` cells. Most come from the last steps of ABC's default
script with a delay target and ``-constr``, which buffer and size each net
(``buffer; upsize; dnsize``) for the load in ``abc.constr`` rather than for
the placed wires. The flow repairs slew, fanout and timing after placement
in any case. Changing the ABC target from 650 ps to 700, 750 and 800 ps left
the starting utilization at 52.9%, so the target is not the cause.

The trial ran the partition with ABC's script ending after the mapping step,
in a scratch worktree of commit 4fe7a52 at 8 threads (not in the flow)::

  abc -D $synth_delay_ps -constr $out/abc.constr \
      -script "+strash;&get,-n;&fraig,-x;&put;scorr;dc2;dretime;strash;&get,-n;&dch,-f;&nf,-D,$synth_delay_ps;&put" ...

  floorplan: starting utilization 0.5153, written build/rxl_link/floorplan.odb

The partition was then built to GDS with the rest of the flow unchanged, and
signed off with ``signoff/rxl_link.toml`` (lock not applicable outside the
workspace). Every check passed except ``record``, since the synthesized cell
count is not the recorded one::

  FAIL  record       16 of 17 items passed, 0 s
          fail synth_cells: 26449, recorded as 28825 (within 576)
  SIGNOFF FAIL rxl_link (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

=============================  ===============  ===============
figure                         clean-3          util-1
=============================  ===============  ===============
synthesized cells              28,825           26,449
``BUFx2`` after synthesis      2,690            316
starting utilization           52.9%            51.5%
setup at global route          -4.9 ps          -7.2 ps
hold at global route           -3.9 ps          -2.6 ps
cells at global route          32,659           32,565
setup at SS, sign-off          +7.2 ps          +0.9 ps
hold at FF, sign-off           +3.2 ps          +1.6 ps
final cell area                4,773.8 um2      4,758.2 um2
power at SS                    30.2 mW          30.5 mW
=============================  ===============  ===============

This meets the starting utilization on the frozen outline with the same
final area, but the partition closes with 6.3 ps less setup slack. It is not
in the flow. Taking it means rebuilding and signing off both levels and both
ECO levels again: the top on the new partition views, and the partition's
ECO with less setup for its lane step and for the raised capacitance (see below). The
setting belongs in the partition's synthesis settings, not in the shared
synthesis script, since the top's figures do not depend on it. That rebuild
was not run.

The partition's kit-update ECO was then started on util-1's database, in the
same worktree. It stopped after 83 s in its route stage, in the step that
takes hold cells off the PHY capture paths, after the repair before the
route had left 190 endpoints short of its margin (worst -2.0 ps, a capture
flop of lane 9)::

  [WARNING RSZ-0062] Unable to repair all setup violations.
  [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
  flow: build/rxl_link_eco/logs/2_route.log FAILED (exit 1) after 83 s

The pin and its net were not traced in this run. The ECO of the frozen
partition does not meet this error (runs clean-2 and clean-3), so util-1's
netlist must pass the ECO before it can replace the frozen one.

Run util-1-eco: the ECO again, with the trim fixed (scratch)
------------------------------------------------------------

The trim step before the route takes hold cells off the PHY capture paths with
``remove_buffers``. Inside the incremental global route, the resizer then
joins the two nets' global routes at the buffer's pins, and the router stops
where no segment ends at a pin position. On clean-3's layout the step removed
4 cells and met no such pin, and on util-1's it had 51 to remove. The step now
reconnects each removed cell's loads to its input net and destroys the cell and
its output net, so the joined net is only marked for routing, like every other
net whose pins change. The frozen flow's trim, which runs before any routing,
keeps ``remove_buffers``.

The partition's ECO was run again on util-1's frozen database with that change,
in the same scratch worktree and at 8 threads, and signed off with
``signoff/rxl_link_eco.toml`` after ``make eco-frozen-except``::

  balance: 51 cells removed
  kit_eco: repaired slow setup 0.5 ps, hold 11.8 ps
  eco: setup round 1, 0 cells faster, worst 1.1 ps
  eco: hold round 1 at fast, 0 cells slower, worst 0.1 ps
  FAIL  record       16 of 18 items passed, 0 s
          fail eco_changed_cells: 957, recorded as 883 (within 17.7)
          fail synth_cells: 26449, recorded as 28825 (within 576)

=============================  ===============  ===============
partition ECO, sign-off        clean-3          util-1-eco
=============================  ===============  ===============
setup at ``SS``                +2.6 ps          +1.1 ps
hold at ``FF``                 +0.5 ps          +0.3 ps
port skew at ``SS``            45.94 ps         45.78 ps
changed cells (sign-off)       883              957
=============================  ===============  ===============

Every check but ``record`` passed, and ``record`` fails only because both
figures differ from the recorded run. The setting and the fix were then taken
into the flow, and both levels and both ECO levels were rebuilt from an empty
build folder (run clean-4).

Run clean-4: the setting and the fix in the flow
------------------------------------------------

Commit f583b27 puts the shortened ABC script in the partition's synthesis
settings and the detaching trim in the kit-update ECO. ``make signoff
THREADS=8 SIGNOFF_ARGS=--record`` ran on it in a fresh checkout with an empty
build folder, with the partition's ECO started by hand beside the frozen top
as in run clean-3. The partition came out as in util-1, cell for cell, and so
did its ECO::

  floorplan: starting utilization 0.5153, written build/rxl_link/floorplan.odb
  SIGNOFF PASS rxl_link: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rxl_link-eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

The frozen top then missed setup on the paths from the PHY ports into
``u_link4``, which run through no cell of the top (the flow's timing of the
final database, with the views and the extracted parasitics)::

  u_link4/phy_rxd[153] (rxl_link)      1196.1 1202.2   -6.1 (VIOLATED)
  u_link4/phy_rxd[213] (rxl_link)      1194.9 1200.0   -5.1 (VIOLATED)
  eco: u_link4 clock through BUFx12f_ASAP7_75t_R, input setup -6.1 ps

The partition's own worst PHY input, ``phy_rxd[153]`` into the capture flop
of lane 9, bit 9, reads +0.9 ps (clean-3: +7.2 ps on lane 4). The top reads
each partition's PHY inputs less the offset of that partition's clock from
the top's mean, which was about 7 ps early at ``u_link4`` here and 4.3 ps in
clean-3. The top's ECO delays such a partition's clock by one flavor step on
the trunk buffer next to it, or the one above that, and both were the slowest
flavor already. The make was stopped once the partition sign-offs had
passed. The frozen top's sign-off, left to end on its own, read 2.7 ps worse
than the flow on the same path::

  FAIL  slack        35 of 36 items passed, 54 s
          fail setup/func/SS: -0.008798 ns (at least 0), phy_rxd[1177] to u_link4/phy_rxd[153]; 148 of 10550 endpoints miss, by 0.333 ns in all
  SIGNOFF FAIL agung_rxl (not signed off): 26 passed; failed: slack, electrical; not applicable: lock, frozen, antenna, rebuilt, faults, record

Its hold was +7.8 ps. ``electrical`` failed on the port-buffer row that the
pending list holds and on slew at 16 partition pins, which run clean-6 below
traces. The top's ECO was built but not signed off in this
run.

Run trim-3: the capture trim again after the detailed route (scratch)
---------------------------------------------------------------------

On clean-4's partition, ``phy_rxd[153]`` has five hold cells and 16.2 ps of
hold at ``FF`` after the detailed route, while the trim before the route saw
it at -7.2 ps of setup with too little hold to give up a cell. A stage after
the route's extraction ran the same trim on the extracted parasitics,
detached the cells and routed their nets again (clean-4's build copied, the
stages before it found up to date)::

  balance: 21 cells removed
  trim: trimmed slow setup -0.2 ps, hold 11.9 ps

=============================  ===============  ===============
partition, flow's final        clean-4          trim-3
=============================  ===============  ===============
worst PHY input setup          +0.9 ps          +4.4 ps
worst hold at ``FF``           +1.6 ps          +0.3 ps
=============================  ===============  ===============

The worst PHY input then has two ``HB4xp67`` cells, whose 63 ps at ``SS``
each are too coarse a step, at +4.4 ps of setup and +10.3 ps of hold, and
the earliest lanes lost hold. Against the 7 ps at ``u_link4`` this would
still miss at the top, so the stage was not taken into the flow.

Run clean-6: the top's clock steps, and the slew at two PHY pins
----------------------------------------------------------------

Commit 816df5c lets the top's ECO step a partition's clock further: up to three
flavor steps, each on the nearest of the first four trunk buffers above the
partition that is not the slowest flavor yet, while every partition below that
buffer keeps 15 ps of input hold at ``FF`` and of output setup at ``SS``.
Clean-4's build folder was copied, and ``make signoff THREADS=8
SIGNOFF_ARGS=--record`` on that commit redid the top from its hold repair on,
since only the top's ECO settings had changed. The stages of the partition and
of its ECO were found up to date::

  eco: u_link4 clock through clk_trunk_1_0_1 now BUFx12f_ASAP7_75t_R, input setup 2.5 ps
  eco: u_link4 clock through clk_trunk_1_4 now BUFx12f_ASAP7_75t_R, input setup 10.8 ps
  PASS  slack        36 of 36 items passed, 59 s
  FAIL  electrical   10 of 13 items passed, 59 s
          fail slew/func/SS: 16 pins over; worst u_link0/phy_rxd[76] 0.02916 ns (at most 0.02), u_link1/phy_rxd[76] 0.02916 ns (at most 0.02)

Setup now passes at +7.8 ps and hold at +7.8 ps, and the top's ECO on the
partition ECO's views at +5.1 ps and +8.0 ps. The electrical check of both
fails on
``phy_rxd[76]`` and ``phy_rxd[147]`` of every partition (29.2 ps and 28.0 ps
against the 20 ps that the partition's views set at those pins). The same 16
pins failed in clean-4's top sign-off, behind its setup miss. The die's port
drives each of them through no cell of the top, and inside the partition their
first load is a hold cell that the setup repair sized up to
``BUFx12f_ASAP7_75t_SL`` (``HB1xp67`` in clean-3). The partition's constraints
give its PHY inputs an edge rate but no driver, so the larger input capacitance
costs the partition nothing while the top's port buffer cannot drive it within
20 ps.

The partition and the partition ECO signed off, and ``signoff run
--release`` passed the frozen partition in the workspace (lock applied). The
own checks passed on both layouts, 9 of 9 frozen and 5 of 5 after the ECO,
the starting utilization among them::

  channels: starting utilization: 51.5% (3565.2 um2 of cells and 3112.2 um2 of macros in 12957.6 um2 of core; target 52%, 50.5% to 52.1%)  ok
  flat_timing: DR-9 PHY input hold at FF: 19.1 ps, phy_rxd[1574] to u_link6/g_lane[2].u_lane.captured[6]$_DFF_P_/D
  ir_sum: VDD                  0.207%             1.538%   1.744%     3%  ok
  ir_sum: VSS                  0.439%             1.419%   1.858%     3%  ok The
top cannot mend the two pins, so the flow was put back to release 1.1's for
the landing, and the commits stay in the history. The next run keeps the first
cell on each PHY input at a small input capacitance (the top's port buffer
modelled as the PHY inputs' driver in the partition's flow constraints, or
that cell held out of the setup repair), and then rebuilds the partition, the
top and both ECOs.

=============================  ===============  ===============  ===============
figure                         clean-3          clean-4          clean-6
=============================  ===============  ===============  ===============
starting utilization           52.9%            51.5%            51.5%
partition setup / hold         +7.2 / +3.2 ps   +0.9 / +1.6 ps   +0.9 / +1.6 ps
partition ECO setup / hold     +2.6 / +0.5 ps   +1.1 / +0.3 ps   +1.1 / +0.3 ps
top setup / hold               +3.5 / +5.4 ps   -8.8 / +7.8 ps   +7.8 / +7.8 ps
top ECO setup / hold           +3.5 / +7.9 ps   not signed off   +5.1 / +8.0 ps
top slew at partition pins     passes           16 pins over     16 pins over
top verdict                    OPEN (tool row)  FAIL             FAIL
=============================  ===============  ===============  ===============

Run firstload-1: the capture paths held through the global route's repair (scratch)
-----------------------------------------------------------------------------------

The two hold cells were ``HB1xp67`` after the clock tree's hold repair and
``BUFx12f`` after the global route's repair, which sized them up for setup
(read from each stage's database). The global route stage now holds every cell
on the chains from the PHY ports to their capture flops as it is during that
repair, as the kit-update ECO already does before its route, and leaves those
paths to the trim and the flavor swaps that follow. In ``flow/global_route.tcl``
the repair became::

  set held {}
  foreach {endpoint cells} [port_chains $capture_ports] {
      lappend held {*}[get_cells $cells]
  }
  set_dont_touch $held
  repair_both_corners
  unset_dont_touch $held

The partition was run from its global route on, on clean-6's flow (commit
816df5c with this change, in a scratch worktree) and clean-4's earlier
stages::

  input           1.9      4  phy_rxd[167] / g_lane[10].u_lane.captured[7]$_DFF_P_/D

=============================  ===============  ===============  ===============
partition, flow's final        clean-3          clean-4          firstload-1
=============================  ===============  ===============  ===============
setup at ``SS``                +7.2 ps          +0.9 ps          +1.9 ps
hold at ``FF``                 +3.2 ps          +1.6 ps          +3.2 ps
``BUFx12f`` on a PHY pin       0                2                0
=============================  ===============  ===============  ===============

Every first load on a PHY input is an ``HB1xp67`` or ``HB4xp67`` hold cell
again, as in clean-3. The partition was not signed off, and the top, the ECOs and
the sign-offs were not run on it: that rebuild, with the three changes
together, is the next run.

The same scratch worktree then built the frozen top on firstload-1's views
(``make views eco-final HANDOFF_ECO=1 THREADS=8``, stopped after the frozen
top's views). The flow's timing of that top, with the views and the extracted
parasitics, read +4.4 ps of setup and +6.0 ps of hold, and
``report_check_types -max_slew -violators`` listed no pin. The top's ECO
stepped the clocks of ``u_link0``, ``u_link4`` and ``u_link6`` and left those
of ``u_link2`` and ``u_link3`` where their guard failed::

  eco: u_link4 clock through clk_trunk_1_4 now BUFx12f_ASAP7_75t_R, input setup 14.0 ps
  eco: u_link2 clock left at BUFx12f_ASAP7_75t_L on clk_trunk_0_1_2

Neither this top nor its ECO was signed off.


Run firstload-2: both ECOs on firstload-1's databases (scratch)
---------------------------------------------------------------

The scratch worktree of firstload-1 went on with ``make views eco-final
HANDOFF_ECO=1 THREADS=8``, which found every frozen stage up to date and built
the partition's and the top's kit-update ECOs (the flow of commit 615580e,
whose flow files equal that worktree's). Sign-off of each ECO::

  rxl_link-eco   FAIL slack   setup/func/SS: -0.000273 ns, phy_rxd[217] to g_lane[13].u_lane.captured[9]$_DFF_P_/D
                 FAIL clocks  port_skew/func/SS/lclk: 0.04787 ns (at most 0.04705),
                              g_lane[10].u_lane.captured[10]$_DFF_P_/CLK at 0.2375, mean 0.2854
  agung_rxl-eco  FAIL slack   setup/func/SS: -0.002283 ns, g_slice[2].u_slice.cfg_enable$_SDFFE_PN1P_/QN
                              to u_link2/cfg_enable
                 electrical   open only on the port-buffer tool: row; no slew violator

(The partition ECO also failed ``record`` on its synthesized size and change
count, which a recorded run updates, and the top ECO's power, IR and levels
checks stopped on the missing partition report, since that sign-off ran out of
the order that ``make signoff`` keeps.) The flow's own timing read each miss as
sign-off did: -0.3 ps, 47.9 ps and -2.3 ps.

Partition ECO. Every cell on the path into lane 13's capture flop is SLVT
(``HB4xp67``, ``BUFx2``, ``HB4xp67``, flop ``SDFHx2``), so no flavor swap can
speed it, while its hold at ``FF`` is +12.3 ps: the lane's clock is early for
this path. The lane step ahead of the route had left lanes 10 and 13 alone: on
the estimated wires lane 13 met setup, and every buffer that moved lane 10
behind its 44.5 ps target cost more hold than the step keeps
(``kit_lane_hold_margin``, 0.5 ps). On the routed database, one flavor later
(``BUFx12f`` LVT to RVT, same footprint) gives::

  lane 10   setup  8.8 -> 14.8 ps   hold 1.8 -> -0.9 ps   skew 47.9 -> 42.0 ps
  lane 13   setup -0.3 ->  6.0 ps   hold 2.4 -> -0.3 ps   skew 42.6 -> 36.6 ps

and the flow's flavor swaps and the fill stage's capture-path balance then take
the hold back on paths that have the setup for it (a trial in the scratch
worktree): worst capture setup +1.3 ps (lane 14, as before), hold at ``FF``
+1.8 ps, every lane within 44.9 ps of the mean. The partition ECO's timing
stage (``flow/kit_eco_lanes.tcl``, commit c0b3db8) now does this for a lane
that misses setup or stands more than 46 ps ahead of the mean on the routed
database.

Top ECO. ``u_link2/cfg_enable`` is launched by a strip register clocked at
649 ps, through one SLVT inverter. The launch register is LVT, and its SLVT
twin is banned by the kit update; the top ECO's clock step for ``u_link2`` was
refused, since its PHY inputs kept only 12.4 ps of hold at ``FF`` (the guard
is 15 ps). The top ECO (commits 8611ab8 and 65ed4f9) now takes the launch
register's leaf clock buffer one flavor faster for a partition input under the
setup margin, kept only if the endpoint gains and the buffer's registers keep
their margins. On firstload-2's databases (the top ECO's timing stage run again
by hand)::

  eco: u_link7/cfg_enable launch clock clkbuf_leaf_108_lclk_regs now BUFx12f_ASAP7_75t_SL, setup 6.6 ps from 1.7 ps
  eco: u_link7/cfg_retrain launch clock clkbuf_leaf_109_lclk_regs now BUFx12f_ASAP7_75t_SL, setup 6.7 ps from 2.5 ps

and ``u_link2/cfg_enable`` went from -2.3 ps to +3.5 ps; the top ECO's worst
setup is then +3.1 ps. On the frozen top the step finds no input under the
margin, and its timing stage wrote the same database byte for byte.

A weakness found on the way: ``failing_paths`` in ``flow/eco_swaps.tcl``
passes its margin to ``find_timing_paths -slack_max`` in seconds
(``$margin * 1e-12``), while that option takes the session's unit, ps. The
flavor swaps of every level's timing ECO have therefore worked to 0 ps, not to
``eco_setup_margin`` and ``eco_hold_margin`` as the specification's section
Repair margins says; the guards that compare ``get_property`` slacks with the
margins do use ps. Fixing it changes the frozen partition's timing stage and
so every database after it; it is listed as open for the next rebuild.

Run clean-8: the changes together, rebuilt in the workspace
------------------------------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` from an empty build folder in
the workspace, on the flow of commit c0b3db8 (the log excerpts and how the two
makes ran are in ``runs/clean8_signoff.txt``). Starting utilization 51.53%,
and every stage from synthesis to the frozen partition's views gave the same
timing as firstload-1 and firstload-2::

  rxl_link       SIGNOFF FAIL  clocks: port_skew/func/SS/lclk 0.047806 ns (at most 0.04705),
                               g_lane[10].u_lane.captured[7]$_DFF_P_/CLK at 0.2309, mean 0.2787;
                               27 of 1104 port registers over; setup +1.9 ps, hold +3.2 ps
  rxl_link-eco   SIGNOFF PASS  setup +1.4 ps, hold +2.6 ps, 890 changed cells (sign-off's count)
  agung_rxl      SIGNOFF FAIL  levels (the partition's report says FAIL); electrical open only on the
                               port-buffer tool: row; slack 36 of 36, setup +4.4 ps, hold +8.1 ps
  agung_rxl-eco  SIGNOFF OPEN  electrical open only on the port-buffer tool: row; setup +1.2 ps,
                               hold +8.1 ps, 285 changed cells (sign-off's count)

The partition ECO's routed lane step took lanes 10 and 13 one flavor later, as
in the trial on firstload-2, and the top ECO's launch-clock step took
``u_link2/cfg_enable`` from -0.5 ps to +5.3 ps and ``u_link7/cfg_enable`` from
+3.0 ps to +7.9 ps (flow's timing).

The frozen partition's lanes 9, 10 and 11 stand 47.1 to 47.9 ps ahead of the
tree's mean at ``SS`` on the routed database, over the limit. The clock tree
stage places each lane's early buffer for about 40 ps on estimated wires, and
the kit-update ECO's lane step ahead of its route had moved those very lanes
(8, 9 and 11) in every ECO run; the frozen flow has no step after the route
that measures the lanes. The partition ECO, built on this database, passes.

The pictures ``runs/images/rxl_link_clean8.png`` (frozen partition) and
``runs/images/agung_rxl_eco_clean8.png`` (top after the kit-update ECO) were
made from clean-8's GDS by ``flow/layout_picture.py`` with the arguments of
``make pictures``.

Run lanestep-1: the routed lane step in the frozen flow, and the margin unit (scratch)
-------------------------------------------------------------------------------------

Two changes, tried on copies of clean-8's routed frozen partition in scratch
worktrees, each partition sign-off run outside the workspace (so ``lock`` is
not applicable, and ``record`` compares with the figures recorded before
clean-8):

* The routed lane step moves from the partition ECO's own script into
  ``flow/lane_step.tcl``, which ``flow/eco.tcl`` runs after the flavor swaps
  on any database with capture lanes, so the frozen partition takes it too.
* ``failing_paths`` passes its margin in ps (the unit fault of run
  firstload-2).

With the lane step taken where a lane missed setup (trigger at 0 ps), the
frozen partition's timing stage moved lanes 8, 9, 10 and 11 one flavor later
(47.1, 47.6, 47.9 and 47.4 ps ahead of the mean, then 41.3 to 42.1 ps); sign-off
passed every check but ``record`` at +2.4 ps setup and +3.2 ps hold, ports
within the skew limit. The partition ECO built on it passed every check but
``record`` at +0.14 ps setup and +1.97 ps hold: the lane step found lane 13 at
+0.2 ps and left it. With the trigger at ``eco_setup_margin`` (3 ps), lane 13
moved as well in the frozen partition, and sign-off passed every check but
``record`` at +3.4 ps setup and +3.2 ps hold. The partition ECO built on that
database (its route, timing stage and fill again, 763 changed instances in the
flow's count, 818 in sign-off's) moved lane 14 (+1.8 ps of setup) and passed
every check but ``record`` at +3.8 ps setup and +2.4 ps hold, its lanes within
the skew limit. ``record`` compared with the figures recorded before clean-8
(28,825 synthesized cells, 883 changed cells), which clean-8 has since
recorded anew. The head's flow carries this second form (commit
f32556d). The top was not rebuilt on these partition views. The frozen top's
timing stage, which sources the same flavor swaps, was run again by hand on
clean-8's databases with the margin in ps: its setup rounds took 24 and 6 cells
faster (24 and 5 in clean-8) and it ended at the same +4.4 ps of setup and
+8.1 ps of hold (flow's timing). The top's sign-off on the head's partition
views is the next rebuild's.

Run lanestep-2: the head's partition in the workspace
-----------------------------------------------------

On the head's flow (commit f32556d), in the workspace and its build folder of
clean-8, ``make build/rxl_link/final.gds build/rxl_link/final_timing.txt
routed-views-rxl_link eco-final-rxl_link build/rxl_link_eco/final_timing.txt
THREADS=8`` found every frozen stage up to the route up to date by content,
ran the frozen partition's timing stage (lanes 8, 9, 10, 11 and 13 one flavor
later), fill, GDS and views, and rebuilt the partition ECO from its route
(lane 14 one flavor later; 763 changed instances in the flow's count, 245
added, 25 removed, 493 resized, 55 of them also moved, 1,838 nets routed
again). ``make eco-frozen-except`` wrote the ECO's [frozen] exceptions, and
each level was signed off with ``--out build/signoff-s11/<level>``, without
``--record`` (``runs/rxl_link/signoff_lanestep2.txt`` and
``signoff_lanestep2_eco.txt``)::

  SIGNOFF PASS rxl_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF FAIL rxl_link-eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults
          fail eco_changed_cells: 818, recorded as 890 (within 17.8)

The frozen partition reads +3.4 ps of setup and +3.2 ps of hold with every
lane within the port-skew limit, and ``lock`` and ``record`` pass. The
partition ECO passes every other check (+3.8 ps setup, +2.4 ps hold); its
change count differs from the 890 that clean-8 recorded for the ECO of its own
frozen partition, and a recorded run writes it anew. The top was not rebuilt
on these views in this session, so neither top is signed off on them.

Run clean-9: release 1.2 from an empty build folder
---------------------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on commit e840af1 rebuilt
both levels and both ECOs from an empty build folder
(``runs/clean9_signoff.txt``). The frozen partition's timing stage took the
same lanes one flavor later as in lanestep-2, and the partition and its ECO
came out with the figures of that run, now recorded. The top, rebuilt from
its clock tree on these views, kept slack and took its ECO's launch-clock step
again on ``u_link2/cfg_enable``::

  SIGNOFF PASS rxl_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS rxl_link-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
  SIGNOFF OPEN agung_rxl (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record
  SIGNOFF OPEN agung_rxl-eco (not signed off): 29 passed; open: electrical; not applicable: antenna, rebuilt, faults, record

=============================  ===============  ===============
figure                         clean-8          clean-9
=============================  ===============  ===============
partition setup / hold         +1.9 / +3.2 ps   +3.4 / +3.2 ps
partition port skew            47.81 ps (miss)  45.41 ps
partition ECO setup / hold     +1.4 / +2.6 ps   +3.8 / +2.4 ps
top setup / hold               +4.4 / +8.1 ps   +4.4 / +6.0 ps
top ECO setup / hold           +1.2 / +8.1 ps   +3.5 / +8.1 ps
flat setup / hold, frozen      +4.4 / +5.2 ps   +4.4 / +5.2 ps
flat setup / hold, ECO         +1.2 / +5.3 ps   +3.8 / +5.3 ps
top ``levels``                 FAIL             PASS
=============================  ===============  ===============

``signoff run --release`` then passed both partition configurations and
failed both tops on the port-buffer ``tool:`` row alone. The top's hold at
``FF`` fell from +8.1 ps to +6.0 ps on the new partition views, which is still
above the top ECO's 4 ps hold margin. The command's DRC deck ran on a sample
of windows in each run, 36 of the partition's 144 and 280 of the top's 1,400.
A second draw (``signoff run --only drc --seed 7``) passed on all four
layouts. Windows outside both draws were not checked.
