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

Run signoff-4
-------------

The closure changes rebuilt the partition from synthesis: ``vs_credit``
registered at the partition's pin (top-4 and flat timing missed on the credit
count in the port's cycle), minimum delays on the ports that count the clock
offset and derate (flat timing of top-4 missed hold by 8.3 ps from
``ret_tokens`` into the strip and by 4.5 ps on ``scan_in``), the frozen
outline and pin table, and the fast view's earliest output arcs. The flow is
that of commit 22f63c3.

At global route the flow's report showed -18.5 ps on a PHY capture path
against a port reference taken before repair. Timed again on the saved
database, the same path read -6.6 ps at ``SS`` with +8.4 ps of hold at
``FF``, so detailed routing went ahead. After routing the timing ECO stopped
0.2 ps short on one PHY capture path whose cells were all SLVT already::

  eco: setup round 5, 1 cells faster, worst -0.2 ps
  eco: setup round 6, 0 cells faster, worst -0.2 ps

The ECO now also takes a capture register's leaf clock buffer one flavor
slower where no data cell is left, and keeps the swap only if hold into and
setup out of that buffer's registers stay met::

  eco: setup round 5, 1 cells faster, worst 0.3 ps
  eco: hold round 0 at fast, 5 cells slower, worst 0.1 ps

Every check passed (``runs/rxl_link/signoff_run4.txt``)::

  PASS  slack        36 of 36 items passed
  figures: ... cell_area_um2=4535.8 wire_length_um=1.5998e+05 power_mw=29.766
           setup_slack_ns=0.003735 hold_slack_ns=0.000555 ...
  SIGNOFF PASS rxl_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The first full run of the same database failed only ``record``, because the
new figure ``bench_credit_loop_flits_per_cycle`` was not yet in
``runs/signoff.csv``. The run above wrote the figures (``--record``).

=========================  ===========  ===========
figure                     signoff-3    signoff-4
=========================  ===========  ===========
setup at ``SS``            +1.2 ps      +3.7 ps
hold at ``FF``             +1.6 ps      +0.6 ps
cell area                  4,522.6 um2  4,535.8 um2
synthesized cells          27,593       27,997
SLVT share                 13.0%        14.4%
power at ``SS``            29.6 mW      29.8 mW
die area                   13,080.8     13,080.8 um2
=========================  ===========  ===========

Mutants: 30 of 30 caught over all modules and 19 of 20 in control logic. The
survivor is shown to be equivalent below, so it stays uncaught.

Survivor 91 (``rtl/link/rxl_rx_buffer.sv`` line 152, the case match of
``CARRY_EMPTY`` stuck at 1 in the logic of ``writing``). The mutant applies
the empty-carry rule for ``writing`` in the other carry states too. It differs
from the design only in the kept state (``CARRY_KEPT``) with an even write
pointer. The kept state is entered only from the held state by a half-word
write, which adds one to the pointer, and the held state always has an even
pointer: from empty with an even pointer and one arrival the pointer does not
move, from empty with an odd pointer and two arrivals it moves by one, from
held with two arrivals by two, from kept with two arrivals by one. The kept
state keeps its pointer until it leaves, and leaves only for the empty state.
Reset gives the empty state with pointer 0, and state code 3 is never reached.
None of these steps depends on ``writing``, so the mutant's ``writing`` equals
the design's in every reachable state. This was also proved by k-induction
(SBY, depth 4) on a scratch copy of the buffer with the SRAM and staging
registers left free, and a variant that also changes the empty-state rule
fails at step 3 and is caught by the bench run ``full_buffer``. The proof
files are not kept in the repository.

A probe of the bench found a throughput shortfall that the sign-off workload
does not reach: once 256 flits are held behind withheld credits and credits
return, the link settles at 1.895 flits per cycle. It is a listed miss
(``make check-buffer-throughput``, ``signoff/pending``).

Run signoff-5, the read-wins arbitration (not completed)
--------------------------------------------------------

The receive buffer's change for the full-buffer throughput (the read wins a
same-bank conflict when the output queue would run dry; branch
``read-wins-arbitration``) was built in a scratch checkout with the flow of
this commit. Synthesis gave 28,827 cells (+264 flops). The tree stage read
-11.8 ps on the PHY inputs and global route -4.5 ps (signoff-4: -18.5 ps),
with the SRAM's write data at +13.3 ps and no overflow. Detailed routing
ended with one violation that 40 passes did not clear::

  violation type: Metal Spacing
      srcs: net:ret_rrp[7] net:lclk
      bbox = (57.0000, 114.6660) - (57.0240, 114.7500) on Layer M5

The frozen pin table places ``lclk`` at 56.988 um and ``ret_rrp[7]`` at
57.036 um on the north edge, one M5 track apart, and the clock's root net is
routed with double spacing. Signoff-4 routed the same pins clean. Routing
``ret_rrp[7]`` again in the same session gave two violations, so the partition
was not finished and the change stays on its branch. The next attempt routes
the stub from the ``lclk`` pin to the root buffer without the double-spacing
rule.

Run signoff-6, the read-wins arbitration with the clock pin at single spacing
-----------------------------------------------------------------------------

The receive buffer's change was merged and built again from the tree stage,
with the clock port's own net routed without the tree's double spacing
(``flow/cts.tcl``). Detailed routing finished clean in 34 minutes on 8
threads, so the ``lclk`` pin is no longer a blocker. Sign-off failed on the
PHY inputs and on two hold cells' slew::

  FAIL  electrical   slew/func/SS: 2 pins over; worst hold4594/Y 0.3402 ns (at most 0.32)
  FAIL  slack        setup/func/SS: -0.003341 ns, phy_rxd[149] to g_lane[9].u_lane.captured[5]$_DFF_P_/D
                     hold/func/FF: -0.001496 ns, phy_rxd[68] to g_lane[4].u_lane.captured[4]$_DFF_P_/D

Every other check passed, DRC and LVS among them. The early branch of the
PHY capture flops missed its place. Four trunk buffers, one for each four
lanes, hang on tree nets chosen by arrival within 80 um, and with the larger
receive buffer the tree's mean rose from 270 to 288 ps at ``SS``. No net in
reach arrived early enough for the trunk and lane stages (75 ps), so the
flops stood 9 to 12 ps ahead of the mean at ``SS`` where signoff-4 had 22 to
28 ps. After routing they were 18 ps behind the mean at ``FF``. The capture
paths then have no window: the balance of hold cells against setup left
both sides short, and its slower flavors drove two hold cells over the slew
limit.

=====================================  ===============  ===============
figure                                 signoff-4        signoff-6
=====================================  ===============  ===============
early flops against the mean, ``SS``    -28.4 to -21.7   -12.5 to -9.2
tree stage, PHY input setup             0.7 ps           -11.8 ps
sign-off setup at ``SS``                +3.7 ps          -3.3 ps
sign-off hold at ``FF``                 +0.6 ps          -1.5 ps
=====================================  ===============  ===============

The capture window was then tried three ways, each judged at global route
by the worst setup and hold of the PHY inputs:

==============================================  ============  ===========  =======
tree of the capture flops                       setup (ps)    hold (ps)    sum
==============================================  ============  ===========  =======
trunks, 25 ps early (signoff-6)                 -4.5          -4.8         -9.3
lane buffers on the tree, no trunks             -8.8          -5.3         -14.1
lane buffers sized to 25 ps early               -4.4          -6.7         -11.1
trunks, 40 ps early                             +0.2          -3.4         -3.2
trunks, 50 ps early                             -0.8          -3.7         -4.5
trunks, 75 ps early (signoff-7)                 +9.2          +0.3         +9.5
==============================================  ============  ===========  =======

The lane buffers that hang on the tree directly found nets from 5 to 48 ps
ahead of the mean. Sizing each of them to its target (21 sizes, each judged
on parasitics estimated again, 30 minutes) put them all within 25 ps at the
tree stage, but global route moved them some 20 ps later again: leaf clock
nets, the lane nets among them, take the signal layers M1 to M3, while the
tree stage estimates every clock wire on M5. Neither change opened the
window, and both were taken out.

What opened it is the balance between the clock and the hold cells. A ps of
hold at ``FF`` bought with hold cells costs about 2.3 ps of setup at ``SS``
(the cells' delay ratio between the corners), and a ps bought with an earlier
capture clock about 1.8 ps. With the flops 75 ps ahead of the mean at ``SS``
(72 to 89 ps after the tree, 36 to 49 ps at ``FF``), the hold cells that the
inputs need are fewer, and the window came out positive. The partition's
settings now take the capture 75 ps early (``early_clock_ps``), and the
specification's section Partition budgets gives the reason.

Run signoff-7, the read-wins arbitration with the capture 75 ps early
---------------------------------------------------------------------

The partition of signoff-6 was built again from the tree stage with the PHY
capture flops 75 ps ahead of the mean. Detailed routing finished clean, the
flow's final report read setup +10.5 ps at ``SS`` and hold +3.3 ps at
``FF``, and sign-off passed slack (setup +10.6 ps, hold +1.3 ps), DRC, LVS,
the benches (2.000 flits per cycle, latency 10) and the RTL check. It failed
on the locked port-skew limit and on one hold cell's load::

  FAIL  clocks      port_skew/func/SS/lclk: 0.09053 ns (at most 0.04705),
                    g_lane[2].u_lane.captured[8]$_DFF_P_/CLK at 0.1909, mean 0.2814;
                    256 of 1104 port registers over
  FAIL  electrical  slew/func/SS: 2 pins over; worst hold4628/Y 0.3782 ns (at most 0.32)
                    capacitance: hold4628/Y 23.84 fF (at most 23.04)

Every port register must be clocked within 47.05 ps of the mean, so the
capture flops cannot stand much more than 40 ps early. With a target of 40
ps the tree put them 40 to 46 ps ahead at ``SS``, and the window at global
route was -3.2 ps, against -9.3 ps at 25 ps. Signoff-6 gained 4.5 ps of
window from global route to sign-off, so that setting is the nearest to
signing off; it was not routed in this session. Four attempts (the trunks 25 ps
early, lane buffers on the tree, lane buffers sized, the trunks 75 ps early)
have not given a partition with the read-wins arbitration that signs off.
The change goes back to its branch, and main keeps the RTL of signoff-4.
What limits it is the PHY capture window: the locked budgets (-45 ps and
662 ps at the pin) and the port-skew limit leave the larger receive buffer's
tree, whose mean rose by 18 ps, a few ps short. The next attempt is a change
to the capture itself, for example hold cells of a better delay ratio
between ``SS`` and ``FF``, judged at global route.

Run signoff-8, the read-wins arbitration with the capture 40 ps early
---------------------------------------------------------------------

The setting nearest the port-skew limit was routed on branch
``read-wins-arbitration`` (commit f27b085, 8 threads, detailed route clean
in 34 minutes). The flow's final report read setup +2.4 ps at ``SS`` and hold
+1.4 ps at ``FF``. Sign-off, not recorded, passed slack (setup +1.9 ps, hold
+1.8 ps), clocks (port skew within the limit), DRC, LVS, the benches (2.000
flits per cycle) and the RTL check, and failed on hold cells' load::

  FAIL  electrical  slew/func/SS: 4 pins over; worst hold4599/Y 0.3781 ns (at most 0.32)
                    capacitance: hold4599/Y 23.65 fF (at most 23.04)
  FAIL  record      the new netlist's figures differ from signoff-4's row

The record row is written once the partition is taken. The slews are those
of signoff-6 and signoff-7: the capture-path balance after routing swaps
hold cells to slower flavors without looking at their load. That is the one
fault left before the read-wins arbitration can come back to main; the
balance must keep each swapped cell within its slew and capacitance limits.

The diagnosis above was wrong. The four cells are ``HB4xp67`` SLVT hold
cells that the repair after the clock tree put in at the drivers of four
write-data bits, each net running to both SRAM banks. They were never
swapped. The placement estimate gave them 18.3 fF and 294 ps at ``SS``; once
routed they drove 23.65 fF and 378 ps.

Run signoff-9, the read-wins arbitration on main
------------------------------------------------

The read-wins arbitration came back to main with the capture 40 ps early,
and ``repair_design`` now runs once more after the hold repair, with 25% of
slew and 30% of capacitance held back for the routed wires
(``design_slew_margin`` and ``design_cap_margin`` in the partition's route
settings). The partition was rebuilt from the clock tree (8 threads, detailed
route clean). Sign-off passed electrical, and missed slack on two PHY inputs::

  fail setup/func/SS: -0.000774 ns, phy_rxd[204] to g_lane[12].u_lane.captured[12]$_DFF_P_/D
  fail hold/func/FF: -0.000603 ns, phy_rxd[53] to g_lane[3].u_lane.captured[5]$_DFF_P_/D

The flow's final report had read setup +2.5 ps on the first path. The data
and capture clock arrivals agree to 0.1 ps between the two tools. The
difference is the register that the budgets count from. Sign-off loads one
corner at a time and takes the register nearest that corner's mean arrival
(a deskew word register of lane 4, 310.9 ps late arrival at ``SS``). The flow
loads both corners and took the register nearest both means (a credit counter
register, 307.6 ps). Their mean latencies differ by 0.05 ps, but the deskew
register sits behind a clock gate, so the derates spread its late arrival
3.3 ps further.

Two faults of the flow's own scripts were found while reading these paths.
The ECO's checks of setup through a cell, of hold at a capture register and
of the leaf clock buffer's sinks multiplied ``get_property`` slacks by 1e12,
but that command already gives ps, so their 3 ps margins acted as 0. The same
was true of the kit-update ECO's slack of a gate's inputs. Both are fixed.

Run signoff-10
--------------

Three changes went into the next run, each against a cause above:

- The partition's functional constraints add the offset of sign-off's
  reference register to the budgets when several corners are loaded: the
  late arrival's offset at the slowest corner to the maximums, the early
  arrival's at the fastest to the minimums. With one corner loaded they add
  nothing. On signoff-9's database the flow then read -0.8 ps and -0.6 ps,
  as sign-off did.
- After the capture-path balance, each PHY capture flop that scores under the
  balance target tries the other flavors, and keeps the best score of setup
  and twice the hold, as long as its own outputs keep the repair margins
  (``flow/capture_registers.tcl``). An SLVT ``SDFHx1`` has a shorter setup
  time and a shorter hold requirement at ``FF`` than the LVT one; on the two
  paths above it gave +4.4 ps of setup and +2.6 ps of hold. 174 capture flops
  took SLVT.
- The ECO's margins act in ps, as written.

The partition was rebuilt from placement (the placement itself came out
unchanged, since the budgets only move once the tree exists). The flow's
final report read setup +7.2 ps at ``SS`` and hold +3.2 ps at ``FF``, and
sign-off, recorded, read the same::

  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  SIGNOFF PASS rxl_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=========================  ===========  ===========
figure                     signoff-4    signoff-10
=========================  ===========  ===========
setup at ``SS``            +3.7 ps      +7.2 ps
hold at ``FF``             +0.6 ps      +3.2 ps
cell area                  4,535.8 um2  4,773.8 um2
synthesized cells          27,997       28,825
wire length                160.0 mm     164.9 mm
power at ``SS``            29.8 mW      30.2 mW
benches, flits per cycle   2.000        2.000
=========================  ===========  ===========

The benches pass, and the full-buffer rate is measured again on the top
bench. The mutant run caught 30 of 30 over all modules and 19 of 20 in
control logic; the survivor is treated below. The full report is
``runs/rxl_link/signoff_run10.txt``.

Survivor 91 (``rtl/link/rxl_rx_buffer.sv`` line 166). The sign-off names it
by the first statement of a case item. In its mutated netlist the mutant
forces the ``CARRY_EMPTY`` case-item match to 1 in the logic of ``writing``
alone (the decoder of ``write_step``, ``next_carry`` and ``carry_load`` is
not mutated), below the ``CARRY_HELD`` match. It therefore changes
``writing`` only in the kept state (and the unused state code 3), where it
gives ``arrivals == 2`` with an even write pointer instead of ``arrivals !=
0``. That state cannot be reached. After reset, state code 3 is never
entered, the held state always has an even pointer and the kept state an
odd one: held is entered from empty with an even pointer and one arrival
(no step), from empty with an odd pointer and two arrivals (step 1), from
held with two arrivals (step 2) and from kept with two arrivals (step 1);
kept is entered only from held by the half-word write (step 1). The read of
a kept copy (``kept_read``) leaves for the empty state without moving the
pointer, so an empty carry with an odd pointer is reachable, but there the
mutant changes nothing. None of these steps depends on ``writing``. The
mutant is equivalent to the design, so no test can catch it, and it stays
uncaught.

``make prove-mutant91`` proves this on copies of the buffer generated from
the RTL (``formal/mutant91``): the invariants and the mutant's ``writing``
by PDR and by k-induction, the states above by cover, and a lockstep miter of
the design against the mutant over its outputs and every write into the
staging registers and SRAM banks. Negative controls (the write pointer test
itself stuck at 1) fail as they must. Run on this RTL, all 7 verdicts came
out as expected in 6 minutes. The sign-off's own attempt at this proof did
not finish, so its report keeps listing the mutant as a survivor.
