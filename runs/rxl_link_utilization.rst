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

