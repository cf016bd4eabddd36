agung_rxl from routing to sign-off
==================================

The top was built from its floorplan to GDS on the partition's routed views,
and ``signoff run signoff/agung_rxl.toml`` was run on it in full
(``runs/agung_rxl/signoff_full1.txt``).

Run top-1
---------

The clock tree balanced the partitions 8 ps before the strip's mean, global
route rebalanced them to 3.9 ps before it, and detailed routing converged to
no violation in 41 minutes at 6 threads. Sign-off then passed 22 checks,
DRC and LVS among them, and failed seven::

  FAIL  slack        setup/func/SS: -0.056766 ns, g_slice[6] access_address_out to g_slice[5] read_data;
                     1292 of 10534 endpoints miss, by 8.845 ns in all
                     hold/func/FF: -0.015989 ns, lane counter scan paths in g_slice[1]; 110 endpoints
  FAIL  clocks       slew/func/TT: 131.55 ps (at most 60); 124 of 4057 pins over
                     port_skew/func/SS/lclk: 0.066105 ns (at most 0.04705); 16 of 41 port registers over
  FAIL  ir           drop/VSS: 3.9462 % (at most 2), drop/VDD: 2.7452 %
  FAIL  electrical   slew/func/SS: 10 pins over, worst 0.379 ns (at most 0.32)
                     port_buffers: 4384 ports meet logic with no buffer or pad between
  FAIL  crossings    69 register-port crossings with no entry
  FAIL  structure    14 unread write-data bits
  FAIL  sdc          scan_in[64] to [71] against a 425 ps entry; output delays on the supply ports in shift

Causes and fixes
----------------

Most setup and hold misses come from the strip's clock tree. In the strip,
16 um tall and 1000 um long, the tree builder's clusters ignored their
diameter, and leaf nets of 20 registers spanned up to 237 um. Their registers'
arrivals at ``SS`` spread from 495 to 618 ps, which is also why 16 port
registers stood more than 47 ps from the mean and 124 clock pins saw more
than 60 ps of slew. The tree now clusters 10 sinks within 20 um, and leaf nets
still wider than 60 um are split among clones of their buffer at the same
depth. Trials of the tree stage on the placed database, at ``TT``:

.. list-table::
   :header-rows: 1

   * - tree
     - spread (ps)
     - registers beyond 47 ps of the mean
     - clock pins over 60 ps
   * - clusters of 20 within 40 um
     - 316 to 406
     - 3
     - 100
   * - clusters of 10 within 20 um
     - 316 to 410
     - 2
     - 14
   * - the same, leaf nets over 60 um split
     - 316 to 450
     - 9
     - 1

The PHY inputs missed setup by up to 17.7 ps while keeping 50 ps of hold at
``FF``, and the strip's paths into the partitions missed by up to 24.5 ps.
Sign-off refers the PHY budget to a register near the mean on its late
clock, and the partitions' capture clock is early-derated, so the
partitions' capture flops now stand 20 ps after the strip's mean at ``SS``
rather than on it. The partitions' scan ports, which kept only 13 ps of hold
at ``FF`` on a straight wire, now take a port buffer in the strip and hold
repair behind it.

Hold repaired at global route with a 5 ps margin missed by 16 ps after
detailed routing, and ten pins repaired on global-route parasitics came out
over the slew limit. The top's hold margin is now 12 ps, and its slew and
capacitance repair keeps 20% and 10% of the limits spare. A timing ECO stage,
the partition's flavor swaps (``make eco-agung_rxl``), now runs on the routed
database ahead of fill.

The grid was fed only at the bumps, and its drop sat mostly in M8 and M7.
Trials on the floorplan, with the partitions' power as the loads, gave:

.. list-table::
   :header-rows: 1

   * - grid
     - VSS drop
     - VDD drop
   * - as run (M7 every 10.8 um, M8 1.6 um every 10 um, one M9 strap a column)
     - 4.17%
     - not run
   * - M8 2.0 um every 6 um
     - 2.45%
     - not run
   * - M7 every 5.4 um, M8 1.6 um every 5.2 um, five M9 straps a column
     - 1.45%
     - 1.59%

The last grid is now the top's. Its straps keep the 1.6 um width that has
passed the deck.

``port_buffers`` counts a partition pin as logic. Each partition pin has its
own port buffer inside the partition, which the command cannot see at the
top. The item stays open in ``signoff/pending``, and ``make
check-port-buffers`` confirms a single buffer at each of the partition's 624
driven signal ports. The crossings, the unread bits and the SDC items were
configuration faults and are fixed in ``signoff/agung_rxl.toml`` and the
shift SDC.

Run top-2
---------

With those changes the top's global route showed setup +1.4 ps and hold
+12.0 ps, against -48.7 and +5.0 ps in top-1. Detailed routing again
converged to no violation, but on the extracted wires the flow read setup
-18.9 ps and hold -17.8 ps. The ECO stage (``flow/top_eco.tcl``) first
stopped the timer with an edge table assertion: the path walk read arrivals
between path ends, which can free them. With the pins named first and timed
afterwards, and with the XOR, XNOR and half adder cells left alone (the kit's
fast views lack some of their arcs), it ran:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - cells changed
   * - routed, before the ECO
     - -18.9
     - -17.8
     -
   * - setup round
     - -1.4
     - -17.8
     - 20 faster
   * - hold rounds, partition-launched paths left out
     - -1.4
     - -5.8
     - 60 slower

Sign-off then passed 26 checks and failed three
(``runs/agung_rxl/signoff_full2.txt``)::

  FAIL  slack        setup/func/SS: -0.001509 ns, phy_rxd[962] to u_link3/phy_rxd[194]; 14 endpoints
                     hold/func/FF: -0.005799 ns, u_link0/ret_rrp[5] to g_slice[0].u_slice.event_rrp[5]; 13 endpoints
  FAIL  clocks       port_skew/func/SS/lclk: 0.060249 ns (at most 0.04705), u_token_return.head_valid; 35 of 41 over
  FAIL  electrical   port_buffers: 4256 ports meet logic with no buffer or pad between

The clock pin slew, the static drop (VSS 1.38%, VDD 1.49% at the top, 1.61%
and 1.70% summed with the partition's), the crossings, the structure and the
SDC checks now pass. The port registers sit on the strip's latest branches,
at the east end. The hold misses are on paths from the partitions, which the
ECO had left out, and the setup misses on PHY inputs, which no cell of the top
can speed up.

Flat timing, corrected
~~~~~~~~~~~~~~~~~~~~~~

``make check-flat-timing`` read each level's parasitics with ``read_spef
-corner``. Each such read starts a new parasitic set for the corner, so only
the last partition's parasitics stayed, and 241,935 drivers were timed with no
wire. A hold path from ``u_link6`` into the strip read -95.9 ps, and -3.4 ps
with the parasitics read. The check now reads every level once into the
shared set, fails where a level's two corners differ, and fails where a driver
with loads has no parasitics. With a partition SPEF whose first nets were cut
out, it fails. Its figures on the routed top:

.. list-table::
   :header-rows: 1

   * - run
     - setup at SS (ps)
     - hold at FF (ps)
     - worst paths
   * - top-1
     - -82.0
     - -20.8
     - slice to slice; partition to strip
   * - top-2
     - -49.8
     - -15.6
     - strip configuration into the partition's deskew control; scan input into a partition
   * - top-3
     - -31.8
     - -5.9
     - the same setup path; partition to strip

Flat timing is worse than sign-off's timing on the partition's views. The
path from ``g_slice[7].u_slice.cfg_train_timeout[0]`` runs through 639 ps of
logic inside ``u_link7``, whose view gives the top about 60 ps more than the
flat netlist does, and its launch register stands 80 ps after the strip's
mean. These misses stay open. The own checks on top-3's final layouts were
committed with that run (commit 63b4ee9); ``runs/agung_rxl/own_checks_final.txt``
now holds those of the clean rebuild of top-4.

Run top-3
---------

The tree stage now moves up a stage the leaf buffers of port registers that
stand more than 25 ps after the strip's mean (16 leaves), and the ECO times
the paths launched by the partitions and slows a partition's last trunk
buffer one flavor where its inputs keep less than 15 ps of setup. Global
route showed setup +8.3 ps and hold +12.0 ps, and detailed routing converged
to no violation.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - cells changed
   * - routed, before the ECO
     - -24.7
     - -16.3
     -
   * - setup round
     - +0.4
     - -16.3
     - 9 faster
   * - hold rounds
     - +0.4
     - +0.1
     - 90 slower
   * - ``u_link0`` trunk buffer one flavor slower
     - +3.0
     - -0.2
     - 1 slower

Sign-off passed 26 checks (``runs/agung_rxl/signoff_full3.txt``). Setup now
passes with +20.7 ps, and the two open items narrowed::

  OPEN  slack        hold/func/SS: -0.000206 ns, lane counter to lane_clear scan input in g_slice[1]; 1 endpoint
  OPEN  clocks       port_skew/func/SS/lclk: 0.05501 ns (at most 0.04705), u_register_access.read_data[1]; 3 of 41 over
  FAIL  electrical   slew/func/SS: 2 pins over; worst place2859/A 0.3413 ns (at most 0.32)
                     port_buffers: 4256 ports (listed with a 'tool:' reason)

The top's testbench now has the flit lock loss test, and the mutant run of
top-3 caught every mutant but survivor 24 (a deskew word of a lane that has
not started, which reaches no port).

A further ECO pass was tried on top-3's routed database and not kept. The
driver of the worst slew pin is already SLVT, so no flavor swap can fix it,
and the flow's own timing put the missing hold path at +4.4 ps at ``SS``,
where sign-off reads -0.2 ps, so no swap was chosen for it. Both need a cell
that is sized or added, with an incremental route.

Partition views with derated checks
-----------------------------------

The 60 ps between the partition's view and the flat netlist on the
configuration inputs was traced in a session of the routed partition at
``SS``. ``write_timing_model`` sets the SDC's derates aside while it times
(OpenSTA's make-timing-model step moves port delays, port loads and derating
factors out of the way), so each setup or hold arc that it wrote left out 5%
of the partition's data path and 5% of its capture clock. The arc from
``cfg_train_timeout[2]`` was 445.9 ps; the partition's own derated timing of
the same path gives 485.8 ps. The arcs are also scalar, taken at zero input
slew, while the top's edges at the partition pins reached 318 ps on the
configuration inputs and 153 ps on ``rst_n`` (top-3, ``SS``), which slowed the
partition's port buffers by up to 34 ps more.

``flow/view_margins.tcl`` now times every data input of the partition again
in the session that writes each view, with the derates in place, and
``flow/view_margins.py`` writes the larger margin into the view, with the slew
it assumed as the input's ``max_transition``: 25 ps on ``phy_rxd`` (the SDC's
driver at the die's port), 60 ps elsewhere, which the top must then keep.
Against the model, the setup arcs rose by 19.1 to 121.4 ps (mean 23.2) and the
hold arcs by 13.1 to 25.0 ps (mean 14.9). On top-3's layout the new ``SS``
view gives -30.6 ps at the pin of flat timing's worst path (flat -31.8 ps), and
the new ``FF`` view -4.2 ps of hold on ``scan_in`` (flat -4.0 ps). The script
was seen to fail on a table with an unparsed line and on a margin with no arc
in the view.

One other cause was ruled out: the flow's extraction sets no via resistance,
while sign-off's gives each cut layer the kit's. Both extractions of the
routed partition carry the same resistance, 9,747,419 ohm over 253,596
segments, so the extraction rules already hold it.

Run top-4
---------

The top was built again from its placement on the derated views, with hold
flavor swaps at ``SS`` as well as ``FF`` in the ECO. The first tree stacked 19
delay buffers at the common root of the strip and the trunk: once a delay
buffer stood ahead of the trunk, the strip's next delay was inserted ahead of
both, and the strip's mean arrival at ``SS`` rose to 891.9 ps with setup at
-78 ps. The run was stopped at global route; the trunk's input now follows its
delay buffers and single buffers stop once the offset changes sign, which left
three delay buffers and a mean of 536.6 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - TNS (ps)
     - hold (ps)
     - worst setup path
   * - placement
     - +2.2
     - 0
     - +12.4
     - into a partition pin
   * - clock tree
     - -38.4
     - not kept
     - +2.1
     - reset synchroniser to ``u_link6/rst_n``
   * - global route (no overflow)
     - -66.6
     - -22,422
     - +12.1
     - the same; ``vs_credit`` ports into the partitions at -28
   * - routed, before the ECO
     - -89.6
     - not kept
     - -15.4
     -
   * - after the ECO
     - -35.6
     - not kept
     - +0.2
     - ``u_link6/rst_n`` -26.6, ``vs_credit`` -23.1

Detailed routing converged to no violation. The ECO took 6 cells faster, 43
slower for hold at ``FF`` (none was needed at ``SS``), and the trunk buffers of
``u_link1`` and ``u_link3`` one flavor slower; the other partitions' clocks
could not move without breaking their inputs' hold or their outputs' setup.

Sign-off of top-4 (``runs/agung_rxl/signoff_full4.txt``) passed 26 checks,
DRC, LVS, hold and the static drop among them, and port skew now passes
(0.0395 ns against 0.04705)::

  OPEN  slack        setup/func/SS: -0.026565 ns, hold_stage2 of the link reset synchroniser to u_link6/rst_n;
                     958 of 10534 endpoints miss, by 6.67 ns in all: 942 phy_rxd pins (worst -14.8 ps),
                     8 vs_credit pins (-22.6 ps), 3 rst_n pins (-26.6 ps), 4 configuration pins (-7.3 ps),
                     one slice register (-7.6 ps)
  OPEN  electrical   slew/func/SS: u_link0/cfg_train_timeout[1] 0.064554 ns (at most 0.06, the view's limit)
                     port_buffers: 4256 ports (listed with a 'tool:' reason; the same with signoff 1.6d)
  FAIL  clocks       the pending row for port skew had nothing left under it (removed)
  FAIL  record       setup slack -0.026565 ns against the recorded +0.020656 (runs/signoff.csv now holds top-4)

Flat timing of top-4 (``runs/agung_rxl/flat_timing_top4.txt``) gives setup
-14.0 ps at ``SS`` (the reset synchroniser into ``u_link6``), ``phy_rxd``
+1.7 ps, ``vs_credit`` -3.8 ps, and hold -8.3 ps at ``FF`` from ``u_link2``'s
``ret_tokens`` into the strip, -4.5 ps on the scan inputs and -4.2 ps on
``vs_credit``. The derated views now err the other way on the port-driven
inputs: their assumed slews, 25 ps on ``phy_rxd`` and 60 ps on ``vs_credit``,
exceed the 16 and 33 ps that the top gives, and cost those arcs 15 to 19 ps
against flat timing. The views' output arcs carry one delay, that of each
output's latest path, so the top's hold on paths from a partition reads up to
8 ps better than flat timing.

The reset of the east pair of partitions is the one miss that flat timing
confirms in full. The other pairs take their reset from a pipeline register
placed beside them; the east pair takes it from the synchroniser, whose 208 ps
to the pins exceed the partition's 150 ps budget.

A routed ECO (``flow/top_route_eco.tcl``: a driver one size up, a buffer
beside a load, a hold cell ahead of an endpoint, then an incremental route)
was tried on top-3's routed database with the derated views. It sized 69
drivers of partition inputs and added 2 hold cells, and its detailed routing
still held 352 violations after the third optimization pass when its hour ran
out. It was not made a stage of the flow, and was taken out of the repository
before run top-5.

Clean rebuild
-------------

``make signoff`` ran in a fresh clone of the repository at 8 threads (6 for
the top's stages): the partition to GDS in about 1 h 15 (its detailed route
58 minutes), the top in about 1 h 5 (detailed route 47 minutes), then
``signoff run`` on each level and ``make checks`` (``runs/clean_signoff.txt``).
Both final DEFs are identical to those of signoff-3 and top-4. The partition
signed off (SIGNOFF PASS); the top's run read a pending list that still held
the port skew row, and run again on the same layout with the current list it
gave SIGNOFF OPEN, open on slack and electrical only
(``runs/agung_rxl/signoff_clean.txt``). The own checks
(``runs/agung_rxl/own_checks_final.txt``) pass but for flat timing, whose
figures equal top-4's: SLVT 13.0% of the partition, 19.5% of the top, 13.6% of
the block; channels 10.134 um; summed drop 1.61% on VSS and 1.70% on VDD; all
8 and 73 scan chains return their pattern.

Edges at the partition pins of top-4 at ``SS`` (an openroad session on the
final database with sign-off's parasitics): ``phy_rxd`` at most 15.6 ps,
``vs_credit`` 32.6 ps, ``scan_in`` 31.3 ps, ``scan_en`` 27.0 ps, ``rst_n``
41.6 ps, the configuration inputs 64.6 ps (the one pin over the view's limit)
and ``test_mode``, which the partition does not read, 84.7 ps.

Run top-5
---------

The top was rebuilt from synthesis on the partition of signoff-4 and the
closure changes: a reset register beside each partition's ``rst_n`` pin, the
partition's views at the edges that the top gives (20, 40 and 60 ps) with
earliest output arcs in the fast view, a slew repair after each hold repair,
and the frozen outline and pin table.

Global routing first stopped twice. Once the tree's balance at global route
had taken a delay buffer out of the strip's root through odb, or added one,
the next repair stopped::

  [ERROR EST-0104] inconsistent parasitics state

Taking the buffer out through the resizer instead broke the incremental route
(GRT-0116). The tree stage had left the partitions' capture 12.3 ps before the
target, just outside the 10 ps tolerance, so the global route stage now leaves
the tree alone within 15 ps.

After routing and the timing ECO, the sign-off command's timing checks
(``--only slack,electrical,clocks``, ``runs/agung_rxl/signoff_top5_timing.txt``)
read::

  OPEN  slack        35 of 36 items passed
        fail setup/func/SS: -0.026353 ns, g_slice[4].u_slice.cfg_train_timeout[2]$_SDFFE_PN1P_/QN
             to u_link4/cfg_train_timeout[2]; 40 of 10550 endpoints miss, by 0.1234 ns in all
  FAIL  electrical   12 of 14 items passed
        fail pending/slew*: nothing fails under the pending row agung_rxl:electrical:slew*: remove the row

=====================  ============================  ===================================
figure                 top-4                         top-5
=====================  ============================  ===================================
setup at ``SS``        -26.6 ps, 958 endpoints,      -26.4 ps, 40 endpoints, -0.12 ns
                       -6.67 ns in all               in all
slew at partition      64.6 ps against 60 ps         met
pins
=====================  ============================  ===================================

The reset, ``phy_rxd`` and ``vs_credit`` misses are gone. What is left are the
paths from the slices' configuration registers into the partitions, with their
150 ps budget. At global route the worst of them
(``g_slice[2].u_slice.cfg_train_timeout[0]`` into ``u_link2``) was launched
119 ps after the strip's mean, behind a leaf buffer clone whose input wire the
global route made 118 ps long, and its register stood some 70 um from its
pin. The same kind of wire drove ``u_link0/cfg_train_timeout[1]`` at 69 ps,
over the view's 60 ps, at global route.

Mutant survivor of the top
--------------------------

The top's mutant run (bench, coverage and mutants of the closure RTL) caught
29 of 30 mutants over all modules and 20 of 20 in control logic, one more
proved equivalent by the command. The survivor is shown to be equivalent
here, so it stays uncaught.

Survivor 24 (``rtl/link/rxl_deskew_fifo.sv`` line 61, in ``u_link6``, lane
13): the enable of deskew word 0 becomes ``write_pointer == 0`` instead of
``write_next && write_pointer == 0``. Once a lane has started, ``write_next``
is 1 and the enables agree. A lane that has not started keeps its pointer at
0, so the mutant loads the word with each cycle's symbol until the start, and
at the start both load the training symbol of sequence 0, after which the word
is equal. With *L* the lane's last cycle before its start, the difference can
reach the lane's read word until *L* + 1, the older read word until *L* + 2,
the flit aligner's pair until *L* + 3 and the header check and accepted flit
until *L* + 4. The partition's control keeps every use of them off: reading
implies that every lane has started, within 4 cycles of a lane that has not
started the flit aligner is not locked and its wait count is not 0, and the
run state implies reading for at least 6 cycles. These three invariants were
proved by k-induction (SBY, depth 16) on a scratch copy of the partition's
control, with the symbols, the end-of-training flag and the header check left
free; the same claim at 12 cycles instead of 4 fails at step 29. An accepted
flit that differs comes with its valid bit at 0, so it can only land in the
unused slot of a half word, which is rewritten before it is read, and
``vs_flit`` loads only on a send. A stress run with random data in word 0 of
every lane that has not started passed every partition bench run (seven
directed tests and seeds 1 to 7); the same corruption on a started lane
failed ``workload`` and ``deskew``. The proof files are not kept in the
repository.

Run top-6
---------

The slices' configuration registers are now fixed at the floorplan beside the
partition pins that they drive, in the strip's bottom row. Global route read
-20.3 ps on those paths (top-5: -35.4 ps) and no slew over a partition pin's
limit. Sign-off then read setup -1.6 ps on ``phy_rxd`` into ``u_link7`` (8
endpoints) and one strip pin at 347 ps against 320 ps. The ECO gained three
steps: the driver of each pin over its slew limit goes one flavor faster; a
partition's clock goes one flavor slower by the trunk buffer above its own
where that one is already the slowest flavor (``u_link6`` and ``u_link7``
share it); and a tap goes beside each cell farther than 25 um from one in its
row. A buffer halfway along the 143 um wire with an incremental route was
tried and stopped: the router's first pass ended with 700 violations and its
second held 670 at 40%.

The full sign-off run of the result (``runs/agung_rxl/signoff_top6.txt``)::

  PASS  slack        (setup_slack_ns=0.000197 hold_slack_ns=5.2e-05)
  FAIL  placement    taps: 69.714 um (at most 30) ... 160 cells are too far
  FAIL  grid         connected/VSS: 176 pins and shapes are cut off ...
  FAIL  lvs          wells: 16 n-wells reach no tap; opens: VDD and VSS at the fixed registers
  ERROR ir           VSS is not in one piece; see the check grid
  FAIL  clocks       port_skew/func/SS/lclk: 0.062392 ns (at most 0.04705); slew/func/TT: 80.158 ps (at most 60)
  OPEN  electrical   slew/func/SS: 1 pins over; worst place2934/A 0.3399 ns (at most 0.32)

Timing closes: the reset, PHY, vault-switch and configuration paths all pass
against the views, and flat timing passes every interface group, with one
miss inside the strip (``runs/agung_rxl/flat_timing_top6.txt``)::

  flat_timing: phy_in   SS  4.7  46.1 / FF 135.9 17.4   (DR-9: 17.4 ps)
  flat_timing: vs_in    SS 87.7 112.2 / FF 270.9 55.9
  flat_timing: FAIL hold of lclk at FF: -4.7 ps, from g_slice[0].u_slice.g_lane[10].u_lane_counter.count[12]
               to g_slice[0].u_slice.cfg_retry_timeout[3] SI

The fixed registers are the cause of the new failures. Over a partition the
top's grid leaves the strip's lowest five rows without rails and the tap rows
without taps (the placer never uses them, so top-4 passed), and the fixed
registers stood there cut off from both supplies. The taps that the ECO added
(8) could not help a row with no rails. Their clusters also changed the
strip's tree: 9 of the 41 port registers of ``u_register_access`` stood up to
62.4 ps from the mean (top-4: 39.5 ps), and 5 clock pins of slice 0 reached
80 ps at ``TT``.

Run top-7 fixes the registers and the partition reset stages in the lowest row
at least 2 um above the partitions (118.8 um). It was stopped after global
route, for want of time: setup -40.8 ps on one configuration path into
``u_link4``, -123 ps in all, with the PHY paths at +0.2 ps
(``runs/agung_rxl/gr7_timing_summary.txt``); top-6 read -20.3 and -2,267 ps
there.

Run top-8 routes the strip's tree with the nets above its leaves split
(``runs/agung_rxl_cts.rst``) on signoff-4's partition views, and was judged
by ``signoff run --only`` in two parts: slack, electrical and clocks
(``runs/agung_rxl/signoff_top8_timing.txt``), and placement, grid, LVS, IR
drop and routing (``runs/agung_rxl/signoff_top8_layout.txt``). DRC and the
function checks were not run on it. Every failure of top-6 in those groups is
gone; each group fails only on the pending rows that now match nothing::

  PASS  slack        36 of 36 items passed      setup +8.5 ps, hold +0.06 ps
  FAIL  clocks       16 of 18 items passed      port skew 45.5 ps (at most 47.05), clock slew 29.5 ps
  FAIL  placement    4 of 5 items passed        taps: nothing fails under the pending row
  FAIL  grid         7 of 8 items passed        connected: nothing fails under the pending row
  FAIL  lvs          7 of 9 items passed        wells, opens: nothing fails under the pending rows
  FAIL  ir           2 of 3 items passed        1.50% (9.5 mV)
  PASS  routing      6 of 6 items passed
  OPEN  electrical   slew/func/SS: 1 pins over; worst clkbuf_4_15__f_lclk_regs_split_2/A 0.3506 ns (at most 0.32)

The one slew miss is a clock net of the tree's second level above the leaves,
``clknet_3_7_2_lclk_regs``: a ``BUFx12f`` at x = 619 um drives 11 loads out
to a clone at x = 825 um over 206 um of M4. It had been split before the net
below it added that clone, so its span grew after its turn. The top ECO took
its driver to SLVT (365 to 350 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - top-6
     - top-8
   * - setup at sign-off (ps)
     - +0.2
     - +8.5
   * - hold at sign-off (ps)
     - +0.05
     - +0.06
   * - port skew (ps, at most 47.05)
     - 62.4
     - 45.5
   * - clock-pin slew at ``TT`` (ps, at most 60)
     - 80.2
     - 29.5
   * - cells farther than 30 um from a tap
     - 160
     - 0
   * - supply pins cut off
     - 176
     - 0
   * - IR drop
     - not judged
     - 1.50%
   * - pins over the slew limit
     - 1 (340 ps)
     - 1 (350 ps, clock net)

Run top-9 routes the tree of ``runs/agung_rxl_cts.rst`` (heavy nets split
after the port registers move up) on signoff-4's partition views. The
router finished clean after 3,075 s. The timing ECO then left 11 scan paths
between slice 0's lane counters short of hold at ``FF``, by up to 2.8 ps at
sign-off::

  fail hold/func/FF: -0.00276 ns (at least 0), g_slice[0].u_slice.g_lane[4].u_lane_counter.count[1]$_SDFF_PP0_/QN
       to g_slice[0].u_slice.g_lane[0].u_lane_counter.count[0]$_SDFF_PP0_/SI; 11 of 10548 endpoints miss

These paths have no cell between the launch register's ``QN`` and the scan
input, and the launch register was already RVT, so the ECO's flavor swaps had
nothing to slow. The capture clock of lane 0's counter stood 57 ps after the
launch clock of lane 4's (a clock-gate branch behind a delay buffer of the tree
builder). The ECO now takes the capture register's leaf clock buffer one
flavor faster, or the launch register's one slower, where a hold path has no
data cell left, and keeps the swap only if the endpoint gains and neither the
worst setup at ``SS`` nor the worst hold gets worse (``flow/eco_swaps.tcl``,
set for the top only). The ECO was run again on the same routed database:
hold at ``FF`` in the flow went from -2.8 to 0.0 ps, with 8 more swaps.

.. list-table::
   :header-rows: 1

   * - figure
     - top-9, first ECO
     - top-9, clock swaps in the ECO
   * - setup at sign-off (ps)
     - +7.3
     - +7.2
   * - hold at sign-off (ps)
     - -2.76 (11 endpoints)
     - +0.01
   * - other failures
     - none but the pending rows that match nothing
     - see below

Flat timing of top-9 (``make check-flat-timing STAGE=final``,
``runs/agung_rxl/flat_timing_top9.txt``) passes every interface group and
misses hold by 3.0 ps at ``FF`` in both modes, from slice 6's lane 4 counter
into the scan input of its lane 6 counter, where sign-off on the views reads
no miss. Why flat timing reads this strip path worse was not found; it is a
listed miss.

Hold repair on the routed top (development run on top-9)
--------------------------------------------------------

Flat timing read the strip's scan paths worse than sign-off, and top-9's ECO
had left 163 endpoints within 8 ps of hold at ``FF``, 153 of them scan inputs
(sign-off's report). Their hold was measured on top-9's database before the
ECO, once on the global route's estimate and once on the routed extraction,
on the same netlist:

================================  ==================
figure                            163 endpoints
================================  ==================
hold lost from global route to    5.2 to 36.6 ps,
routed extraction                 21.3 ps on average
launch clock, same comparison     up to 34 ps earlier
capture clock, same comparison    about 1 ps earlier
================================  ==================

On the worst endpoints the launching branch of the strip's tree came out
much faster once routed: a repair buffer on a long clock net
(``wire3996``) read 86.5 ps on the global route and 65.9 ps extracted, at
``FF``. The global route's hold repair works to 12 ps, and the flavor swaps
on the routed database cannot add delay where a scan path has no data cell,
so they ended at 0.0 ps.

The top's flow now repairs hold on the routed database with its extracted
parasitics (``flow/top_hold.tcl``), to 8 ps (``route_hold_margin``: flat
timing read 3 ps worse than sign-off, and the flavor swaps after it may take
a few ps for setup). Only the new cells are legalised, their nets are
routed again in sessions of their own (``flow/eco_detail.tcl``, shared with
the kit-update ECO), and the flavor swaps follow. On top-9's routed database
(4 threads, scratch checkout)::

  hold: before fast setup 133.2 ps, hold -17.7 ps
  hold: added 224 cells, resized 0 and swapped the flavor of 0
  hold: repaired fast setup 133.2 ps, hold 8.1 ps
  eco_route: 0 violations after detailed routing        (23 minutes)

Sign-off of that layout read setup +5.3 ps and hold +7.4 ps, against +7.2 ps
and +0.01 ps for top-9. The scratch checkout held the receive buffer's
newer RTL beside top-9's partition views, so its levels and record checks
failed for that reason, and the run is not recorded in ``runs/signoff.csv``.

Run top-10
----------

Top-10 is top-9's routed database taken through the hold stage above, the
flavor swaps, fill and GDS, by the stage scripts of this flow in a scratch
checkout whose partition views are signoff-4's. Sign-off and the own checks
were then run on this repository (``runs/agung_rxl/signoff_top10.txt``,
``runs/agung_rxl/own_checks_top10.txt``)::

  OPEN  electrical   12 of 13 items passed (the port-buffer tool row)
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  SIGNOFF OPEN agung_rxl (not signed off): 28 passed; open: electrical

.. list-table::
   :header-rows: 1

   * - figure
     - top-9
     - top-10
   * - setup at sign-off (ps)
     - +7.2
     - +5.3
   * - hold at sign-off (ps)
     - +0.01
     - +7.4
   * - flat timing, ``lclk`` hold at ``FF`` (ps)
     - -3.0
     - +3.1
   * - flat timing, PHY input setup at ``SS`` (ps)
     - +2.7
     - +8.2
   * - port skew, ``lclk`` at ``SS`` (ps)
     - 42.7
     - 42.7
   * - cell area (um2)
     - 3,788
     - 3,811

Flat timing passes in both modes, so its pending row was removed. The first
sign-off of top-10 ran beside a sign-off of the partition that emptied its
folder, and failed ``levels`` and left the partitions' power out (8.6 mW);
the run above followed the partition's and is the one recorded in
``runs/signoff.csv``. Every own check passes but the full-buffer rate, which
is a fault of the RTL (``signoff/pending``).

Run top-11
----------

Top-11 is the top rebuilt on main from its placement, on the routed views of
signoff-10, whose partition holds the read-wins arbitration (6 threads). The
top's netlist and placement did not change, since neither depends on the
partition's routing, so the flow went on from the clock tree. The tree gave
+15.8 ps of setup after its repair, the global route -9.1 ps, and the routed
database -40.5 ps at ``SS``, on a path of 33 levels from the access address
of slice 4 to the read data of slice 3 whose launch clock arrived 133 ps after
its capture clock. The strip's registers spread over about 200 ps of clock
arrival within each slice, so such paths are sensitive to the routed tree.

The hold stage then stopped in its incremental global route with
``GRT-0116`` (congestion), after 115 hold cells and their 462 nets. It now
leaves the last overflow to the detailed router, which routed those nets
clean in one session. The flavor swaps took setup from -40.5 ps to -1.7 ps
in the flow's own extraction (66 cells in the first round), and fill and GDS
followed. Sign-off, recorded (``runs/agung_rxl/signoff_top11.txt``)::

  OPEN  electrical   12 of 13 items passed (the port-buffer tool row)
  PASS  slack        36 of 36 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
  PASS  levels       1 of 1 items passed
  PASS  bench        12 of 12 items passed
  SIGNOFF OPEN agung_rxl (not signed off): 28 passed; open: electrical

The top bench now measures 2.000 flits per cycle after a full buffer
(``bench_full_buffer_flits_per_cycle`` in ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - figure
     - top-10
     - top-11
   * - setup at sign-off (ps)
     - +5.3
     - +2.5
   * - hold at sign-off (ps)
     - +7.4
     - +1.1
   * - port skew, ``lclk`` at ``SS`` (ps)
     - 42.7
     - 28.4
   * - clock slew (ps)
     - 29.7
     - 40.4
   * - static drop, top (%)
     - 1.50
     - 1.53
   * - power at ``SS`` (mW)
     - 246.7
     - 250.2
   * - cell area (um2)
     - 3,811
     - 3,795

The own checks ran on top-11 and signoff-10's partition
(``runs/agung_rxl/own_checks_top11.txt``, ``runs/agung_rxl/flat_timing_top11.txt``).
Seven pass: four-state reset, scan shift (73 chains at the top, 8 in the
partition), SLVT share (16.4% partition, 18.3% top, 16.6% block), port
buffers, summed drop (1.73% on VDD, 1.87% on VSS), the rate after a full
buffer (2.000) and 150 bench seeds. Two fail::

  channels: starting utilization: 52.9% (3739.5 um2 of cells and 3112.2 um2 of macros in 12957.6 um2 of core;
            target 52%, 50.5% to 52.1%)  FAIL
  flat_timing: FAIL hold of lclk at FF: -1.3 ps, from u_link6/u_flit_accept.ret_rrp[5]$_SDFFE_PN1P_/QN
               to g_slice[6].u_slice.event_rrp[5]$_DFF_P_/D          (func and shift)

The partition's outline is held at its size at RTL freeze, and the read-wins
arbitration's holding register and control add 112 um2 of cells, which
takes the starting utilization from 52.0% to 52.9% on that outline. Growing
the outline would move every edge of the top and break the die-area goal,
so the miss stays listed.

The flat hold miss is a path that a partition launches into the strip. Flat
timing reads its data 19 ps earlier at the strip register's pin than the
top's sign-off does with the partition's fast view (376.1 ps against
395.2 ps), and its capture clock 12 ps earlier (366.7 ps against 378.8 ps).
Sign-off reads +5.5 ps on it with the view, under the hold stage's margin of
8 ps, so the stage's own timing must have read it above 8 ps. The path was
not traced further in this run. Flat setup passes (``lclk`` +2.5 ps at ``SS``, PHY
inputs +13.4 ps) and the PHY input hold at ``FF`` is +17.1 ps (DR-9).

The top's mutant run caught 29 of 30 over all modules (the survivor in the
deskew FIFO of ``u_link6`` lane 13 is the one shown equivalent in the section
Mutant survivor of the top above) and 19 of 20 in control logic, with 2 more proved equivalent by the
command. The control survivor is new with the read-wins arbitration:
survivor 98, ``half_word_room`` held at 1 in ``half_word_room &&
!hold_valid`` (``rtl/link/rxl_rx_buffer.sv`` line 188). In the mutated
netlist it forces that term for ``writing``, ``write_step`` and
``next_carry`` of the held-carry arm with no arrival. It differs from the
design only with the carry held, no arrival, an empty holding register and
255 or 256 flits held, where the mutant would write a half word over an
unread flit. That state cannot be reached under the link's token rule (256
tokens at reset, one spent by each flit that enters, each returned token
given back). The rule bounds the held flits, the carry, the holding register
and the output queue to 256 together, so a held carry needs exactly 255 held
flits with the queue empty and no read in flight. The cycle before then
wanted a read and did not make one, so it was blocked by a bank conflict
without a deferred write, which needs a write of one flit into slot 1 of the
word before the read's word; consecutive words sit in different banks, so
there was no conflict. This was proved on a scratch copy of the buffer with
the staging registers and SRAMs left free and the token rule as the only
assumption: by k-induction (depth 4) and by PDR (with the invariants
``held = write_pointer - read_pointer - 2 hold_valid`` and an even write
pointer under a held carry). Without the token rule the same property fails
at step 133, and bounded runs reach 256 held flits and the state one flit
short of the mutant's, so the rule is not tighter than the protocol. PDR on
the bare property without the invariants did not finish in 25 minutes.

The proof is now kept in ``formal/mutant98`` (``make prove-mutant98``). Its
copy of the packing block is cut from the buffer's RTL by
``formal/mutant98/make_check.py``, so it follows the design, and it asserts
all four outputs of the block (``carry_load`` as well). Run on commit
da89505, all five jobs gave their expected verdicts in 20 min 27 s:
k-induction and PDR pass, and the three negative controls fail (without the
token rule at step 160, and bounded runs to 256 held flits and to 254 with
the carry held). The run was also seen to fail on a copy of the buffer whose
room test is changed to 254 flits, on RTL that already holds the mutant, on
a time-out and on a wrong expected verdict.

Trace of the flat hold miss
---------------------------

The 19 ps were traced term by term at ``FF`` on the top-11 files. Two
faults add up to the miss, one in the partition's fast view and one in the
flat check:

=========================================  ===========  ===========  ===========  ===========
ps, func mode at FF                        sign-off     view         flat, FF     flat check
                                           (FF view)    without      alone        (SS and FF
                                                        port load                 together)
=========================================  ===========  ===========  ===========  ===========
top trunk to the partition's trunk buffer  178.6        178.6        176.4        169.8
partition clock to ``ret_rrp[5]`` clock    134.9        134.9        137.6        132.5
clock to the partition pin                 70.6         64.5         64.3         62.5
top wire to ``event_rrp[5]``               11.1         11.1         11.5         11.3
capture clock                              378.8        378.8        378.8        366.7
slack                                      +5.5         -0.7         +0.2         -1.3
=========================================  ===========  ===========  ===========  ===========

The view writers dropped the SDC's port drivers but kept its 5 fF output
load. ``write_timing_model`` sets port loads aside, yet every output arc
kept the 5 fF, and the top then adds its own wire: the view gave each
partition output 5.3 to 6.0 ps more delay at ``FF`` than flat timing on
all 20 of the worst partition-launched paths, and 12 to 16 ps more at
``SS``. The view writers now drop ``set_load`` too (commit e15fcb9), and
the corrected view reads 0.2 to 1.0 ps less slack than flat timing on
those paths. The flat check loaded both corners in one session with one
set of parasitics, and the fast corner's nets were reduced with the slow
corner's pin capacitances: 14 ps of clock and data at ``FF`` on the trunk,
1.5 ps of net slack on this path. It now times each corner in a session of
its own. Both changes take effect in the next build of the top, which
starts at its clock tree.
