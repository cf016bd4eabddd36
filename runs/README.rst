Agung-RXL runs
==============

Every run that decided something has a record in this folder. The table
lists them in order. Slack is the worst setup slack at ``SS`` in ps; before
the clock tree it is taken with ideal clocks. Hold is the worst hold slack at
``FF`` where it was measured. Area is the standard-cell area in um2, without
macros and taps.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - place-1
     - rxl_link
     - placement
     - -105
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - ``rxl_link_place.rst``
   * - place-2
     - rxl_link
     - placement
     - +5.3
     - 0
     - not run
     - 0 (estimate)
     - not run
     - 4,287
     - ``rxl_link_place.rst``
   * - place-1
     - agung_rxl
     - placement
     - -133.6
     - not kept
     - not run
     - not run
     - not run
     - not kept
     - ``agung_rxl_place.rst``
   * - place-2
     - agung_rxl
     - placement
     - -118.5
     - -19,665
     - not run
     - not run
     - not run
     - 3,102
     - ``agung_rxl_place.rst``
   * - place-3
     - agung_rxl
     - placement
     - +12.6
     - 0
     - not run
     - 0 (estimate)
     - not run
     - 3,003
     - ``agung_rxl_place.rst``
   * - depth-7
     - rxl_link
     - placement
     - +15.1
     - 0
     - not run
     - not run
     - not run
     - 
     - ``rxl_link_depth.rst``
   * - depth-6
     - rxl_link
     - placement
     - -5.6
     - -5.6
     - -34.3 (ideal clocks)
     - not run
     - not run
     - not kept
     - ``rxl_link_depth.rst``
   * - cts-1
     - rxl_link
     - clock tree, repair at SS and FF
     - -11.8
     - -91.7
     - +0.1
     - not run
     - not run
     - 4,438
     - ``rxl_link_route.rst``
   * - gr-1
     - rxl_link
     - global route
     - -14.7
     - -149.2
     - -3.0
     - 0
     - not run
     - 4,446
     - ``rxl_link_route.rst``
   * - route-1
     - rxl_link
     - detailed route
     - not read
     - not read
     - not read
     - 0
     - 0
     - not read
     - ``rxl_link_route.rst``
   * - place-4
     - agung_rxl
     - placement at density 0.35
     - -7.4
     - -7.4
     - +12.2 (ideal clocks)
     - not run
     - not run
     - 3,010
     - ``agung_rxl_route.rst``
   * - cts-3
     - agung_rxl
     - clock tree on placed views
     - -391.3
     - -6,447
     - -123.9
     - not run
     - not run
     - not kept
     - ``agung_rxl_cts.rst``
   * - gr-3
     - agung_rxl
     - global route on placed views
     - -421.8
     - -4,022
     - -249.2
     - 0
     - not run
     - 3,560
     - ``agung_rxl_cts.rst``
   * - route-2
     - agung_rxl
     - detailed route, first pass
     - not read
     - not read
     - not read
     - 0
     - 8,367, not converged
     - not read
     - ``agung_rxl_route.rst``
   * - signoff-1
     - rxl_link
     - sign-off of the routed partition
     - -10.3
     - -11.6 (3 endpoints)
     - -3.0
     - 0
     - deck passed
     - 4,523
     - ``rxl_link_signoff.rst``
   * - eco-1
     - rxl_link
     - flavor-swap ECO, then fill
     - +1.2 (final report)
     - 0
     - +0.2
     - 0
     - not run
     - 4,523
     - ``rxl_link_signoff.rst``
   * - signoff-2
     - rxl_link
     - sign-off after the ECO: SIGNOFF PASS
     - +1.2
     - 0
     - +1.6
     - 0
     - deck passed
     - 4,523
     - ``rxl_link_signoff.rst``
   * - top-1
     - agung_rxl
     - tree, global and detailed route, sign-off
     - -56.8
     - -8,845
     - -16.0
     - 0
     - deck passed
     - 3,546
     - ``agung_rxl_signoff.rst``
   * - top-2
     - agung_rxl
     - leaf split, port buffers, denser grid; ECO; sign-off
     - -1.5
     - -9.7 (14 endpoints)
     - -5.8
     - 0
     - deck passed
     - 3,710
     - ``agung_rxl_signoff.rst``
   * - top-3
     - agung_rxl
     - port registers moved up a stage; ECO on partition paths; sign-off
     - +20.7
     - 0
     - -0.2 (at SS)
     - 0
     - deck passed
     - 3,697
     - ``agung_rxl_signoff.rst``
   * - top-4
     - agung_rxl
     - derated partition views; tree balance fixed; hold swaps at SS; sign-off
     - -26.6
     - -6,670 (958 endpoints)
     - +0.2
     - 0
     - deck passed
     - 3,735
     - ``agung_rxl_signoff.rst``
   * - clean
     - both
     - ``make signoff`` in a fresh clone; DEFs identical to signoff-3 and top-4
     - -26.6 (top)
     - -6,670 (top)
     - +0.2 (top)
     - 0
     - deck passed
     - 3,735 (top)
     - ``agung_rxl_signoff.rst``
   * - signoff-4
     - rxl_link
     - closure changes (registered credits, budgets' minimums, frozen outline); ECO with leaf clock swaps; sign-off
     - +3.7
     - 0
     - +0.6
     - 0
     - deck passed
     - 4,536
     - ``rxl_link_signoff.rst``
   * - top-5
     - agung_rxl
     - reset stage per partition, views at the top's edges, earliest fast arcs; ECO; timing checks only
     - -26.4
     - -123 (40 endpoints)
     - met
     - 0
     - not run
     - not kept
     - ``agung_rxl_signoff.rst``
   * - top-6
     - agung_rxl
     - configuration registers fixed beside their pins; ECO with slew swaps, partition clock one stage up, taps; sign-off
     - +0.2
     - 0
     - +0.05
     - 0
     - see record
     - see record
     - ``agung_rxl_signoff.rst``
   * - top-7
     - agung_rxl
     - fixed cells in the lowest row clear of the grid's halo; stopped after global route
     - -40.8 (global route)
     - -123 (global route)
     - +12.0 (global route)
     - 0
     - not run
     - not kept
     - ``agung_rxl_signoff.rst``
   * - kit-eco-dev
     - rxl_link
     - kit-update ECO on a copy of signoff-3's database; sign-off of the ECO configuration
     - +3.0
     - 0
     - +4.0
     - 0
     - deck passed
     - 4,534
     - ``kit_eco.rst``
   * - top-8
     - agung_rxl
     - the strip tree's nets above the leaves split; wires over 100 um buffered; judged by sign-off in part (no DRC)
     - +8.5
     - 0
     - +0.06
     - 0
     - not run
     - 3,807
     - ``agung_rxl_cts.rst``, ``agung_rxl_signoff.rst``
   * - top-9
     - agung_rxl
     - heavy clock nets split after the port registers move up; ECO hold by leaf clock flavors; sign-off
     - +7.2
     - 0
     - +0.01
     - 0
     - deck passed
     - 3,788
     - ``agung_rxl_cts.rst``, ``agung_rxl_signoff.rst``
   * - signoff-5
     - rxl_link
     - receive buffer with the read-wins arbitration (branch read-wins-arbitration); stopped in detailed route
     - -4.5 (global route)
     - not kept
     - not kept
     - 0
     - 1 violation (router)
     - not kept
     - ``rxl_link_signoff.rst``
   * - kit-eco-1
     - rxl_link
     - kit-update ECO on signoff-4's database; stopped in the incremental route (DRT-1231, then 494 violations)
     - +2.2 (before routing)
     - not kept
     - +0.5 (before routing)
     - 0
     - 494 violations (router)
     - not kept
     - ``kit_eco.rst``
   * - signoff-6
     - rxl_link
     - read-wins arbitration again, the clock pin's net at single spacing; sign-off failed on the PHY inputs
     - -3.3
     - not kept
     - -1.5
     - 0
     - deck passed
     - not kept
     - ``rxl_link_signoff.rst``
   * - signoff-7
     - rxl_link
     - the same with the PHY capture flops 75 ps early; slack passed, port skew failed (90.5 ps against 47.05)
     - +10.6
     - 0
     - +1.3
     - 0
     - deck passed
     - 4,749
     - ``rxl_link_signoff.rst``
   * - kit-eco-2
     - rxl_link
     - kit-update ECO on signoff-4, detailed route in sessions of its own; routed clean, setup missed at sign-off
     - -2.6
     - not kept
     - +0.7
     - 0
     - deck passed
     - 4,541
     - ``kit_eco.rst``
   * - top-10
     - agung_rxl
     - top-9's routed database with the hold repair on the routed database, ECO, fill; sign-off and own checks
     - +5.3
     - 0
     - +7.4
     - 0
     - deck passed
     - 3,811
     - ``agung_rxl_signoff.rst``
   * - kit-eco-3
     - agung_rxl
     - the top's kit-update ECO on top-10 with kit-eco-2's views; routed clean, one setup path and one clock slew missed
     - -1.0
     - not kept
     - +3.8
     - 0
     - deck passed
     - 3,818
     - ``kit_eco.rst``
   * - signoff-8
     - rxl_link
     - read-wins arbitration, capture 40 ps early (branch); slack and port skew pass, 4 hold cells over the slew limit
     - +1.9
     - 0
     - +1.8
     - 0
     - deck passed
     - 4,773
     - ``rxl_link_signoff.rst``
   * - signoff-9
     - rxl_link
     - read-wins arbitration on main, repair_design after hold repair; electrical passes, two PHY inputs miss
     - -0.8
     - -0.8
     - -0.6
     - 0
     - deck passed
     - 4,773
     - ``rxl_link_signoff.rst``
   * - signoff-10
     - rxl_link
     - budgets with sign-off's reference offset, capture flop flavors, ECO margins in ps; SIGNOFF PASS
     - +7.2
     - 0
     - +3.2
     - 0
     - deck passed
     - 4,774
     - ``rxl_link_signoff.rst``, ``rxl_link/signoff_run10.txt``
   * - top-11
     - agung_rxl
     - top rebuilt from its placement on signoff-10's views; hold stage with overflow left to the detailed router; sign-off and own checks (flat hold -1.3 ps, utilization 52.9%)
     - +2.5
     - 0
     - +1.1
     - 0
     - deck passed
     - 3,795
     - ``agung_rxl_signoff.rst``, ``agung_rxl/signoff_top11.txt``
   * - kit-eco-4
     - rxl_link
     - the partition's kit-update ECO on signoff-10; setup and port skew miss
     - -2.6
     - -2.6
     - +1.2
     - 0
     - deck passed
     - 4,789
     - ``kit_eco.rst``, ``rxl_link/signoff_kit_eco4.txt``
   * - kit-eco-5
     - rxl_link
     - the same with hold cells taken off short capture paths; only port skew misses (47.4 ps)
     - +4.6
     - 0
     - +1.8
     - 0
     - deck passed
     - 4,789
     - ``kit_eco.rst``, ``rxl_link/signoff_kit_eco5.txt``
   * - kit-eco-6
     - agung_rxl
     - the top's kit-update ECO on top-11 with kit-eco-5's views; setup misses on 43 strip paths
     - -44.1
     - -763.6
     - +0.03
     - 0
     - deck passed
     - 3,802
     - ``kit_eco.rst``, ``agung_rxl/signoff_kit_eco6.txt``
   * - kit-eco-7
     - agung_rxl
     - the top's ECO with a setup repair on its routed database, on top-11 with kit-eco-5's views (flow figures, no sign-off)
     - -48.0
     - not kept
     - +8.1
     - 0
     - not run
     - not kept
     - ``kit_eco.rst``
   * - kit-eco-8
     - rxl_link
     - the partition's ECO with the lane step by smaller drives (scratch sign-off); port skew 48.0 ps
     - +4.4
     - 0
     - +1.9
     - 0
     - deck passed
     - 4,789
     - ``kit_eco.rst``
   * - kit-eco-9
     - rxl_link
     - the lane step in passes to 44.5 ps (scratch sign-off); port skew 47.33 ps
     - +1.7
     - 0
     - +1.0
     - 0
     - not judged (stale GDS)
     - 4,789
     - ``kit_eco.rst``
   * - clean-2
     - rxl_link
     - release run from a clean checkout: frozen partition, recorded
     - +7.2
     - 0
     - +3.2
     - 0
     - deck passed
     - 4,774
     - ``clean_signoff.txt``, ``rxl_link/signoff_clean2.txt``
   * - clean-2
     - agung_rxl
     - frozen top on the partition's views without output load, recorded
     - +3.5
     - 0
     - +5.4
     - 0
     - deck passed
     - 3,794
     - ``clean_signoff.txt``, ``agung_rxl/signoff_clean2.txt``
   * - clean-2
     - rxl_link
     - the partition's kit-update ECO, recorded; port skew 47.18 ps
     - +1.7
     - 0
     - +0.5
     - 0
     - deck passed
     - 4,789
     - ``kit_eco.rst``, ``rxl_link/signoff_clean2_eco.txt``
   * - clean-2
     - agung_rxl
     - the top's kit-update ECO with the setup and hold repair on its routed database, recorded; slack passes
     - +2.7
     - 0
     - +7.9
     - 0
     - deck passed
     - 3,805
     - ``kit_eco.rst``, ``agung_rxl/signoff_clean2_eco.txt``
   * - clean-3
     - rxl_link
     - both levels from an empty build folder in the workspace: frozen partition, recorded; the same layout as clean-2
     - +7.2
     - 0
     - +3.2
     - 0
     - deck passed
     - 4,774
     - ``clean3_signoff.txt``, ``rxl_link/signoff_clean3.txt``
   * - clean-3
     - agung_rxl
     - frozen top, recorded; the same layout as clean-2
     - +3.5
     - 0
     - +5.4
     - 0
     - deck passed
     - 3,794
     - ``clean3_signoff.txt``, ``agung_rxl/signoff_clean3.txt``
   * - clean-3
     - rxl_link
     - the partition's kit-update ECO with the lane step at 0.5 ps of hold, recorded; port skew 45.94 ps, signed off
     - +2.6
     - 0
     - +0.5
     - 0
     - deck passed
     - 4,789
     - ``kit_eco.rst``, ``rxl_link/signoff_clean3_eco.txt``
   * - clean-3
     - agung_rxl
     - the top's kit-update ECO on clean-3's partition views, recorded; open only on the port-buffer ``tool:`` row
     - +3.5
     - 0
     - +7.9
     - 0
     - deck passed
     - 3,805
     - ``kit_eco.rst``, ``agung_rxl/signoff_clean3_eco.txt``
   * - util-1
     - rxl_link
     - synthesis without ABC's buffering and sizing (scratch, not in the flow); starting utilization 51.5%, sign-off fails only ``record``
     - +0.9
     - 0
     - +1.6
     - 0
     - deck passed
     - 4,758
     - ``rxl_link_utilization.rst``
   * - util-1-eco
     - rxl_link
     - the kit-update ECO on util-1's layout, its trim detaching the hold cells (scratch); sign-off fails only ``record``
     - +1.1
     - 0
     - +0.3
     - 0
     - deck passed
     - 4,770
     - ``rxl_link_utilization.rst``
   * - clean-4
     - rxl_link
     - both levels from an empty build folder on commit f583b27 (the partition's ABC script in the flow); starting utilization 51.5%, signed off
     - +0.9
     - 0
     - +1.6
     - 0
     - deck passed
     - 4,758
     - ``rxl_link_utilization.rst``
   * - clean-4
     - rxl_link
     - the partition's kit-update ECO, signed off
     - +1.1
     - 0
     - +0.3
     - 0
     - deck passed
     - 4,770
     - ``rxl_link_utilization.rst``
   * - clean-4
     - agung_rxl
     - frozen top on clean-4's partition views; PHY inputs into ``u_link4`` miss setup, sign-off FAIL on ``slack``
     - -8.8
     - -333
     - +7.8
     - 0
     - deck passed
     - 3,809
     - ``rxl_link_utilization.rst``
   * - trim-3
     - rxl_link
     - clean-4's partition with the capture trim run again after the detailed route (scratch, not in the flow); flow's final report
     - +4.4
     - not kept
     - +0.3
     - 0
     - not run
     - not kept
     - ``rxl_link_utilization.rst``
   * - clean-6
     - agung_rxl
     - clean-4's partition, the top redone from its hold repair with the clock steps of commit 816df5c; setup met, sign-off FAIL on slew at 16 partition pins
     - +7.8
     - 0
     - +7.8
     - 0
     - deck passed
     - 3,809
     - ``rxl_link_utilization.rst``
   * - clean-6
     - agung_rxl
     - the top's kit-update ECO on clean-4's partition ECO views; setup and hold met, sign-off FAIL on slew at the same 16 partition pins
     - +5.1
     - 0
     - +8.0
     - 0
     - deck passed
     - 3,817
     - ``rxl_link_utilization.rst``
   * - firstload-1
     - rxl_link
     - clean-6's flow with the capture paths held through the global route's repair (scratch, not in the flow); flow's final report, every PHY input's first load a small hold cell
     - +1.9
     - not kept
     - +3.2
     - 0
     - not run
     - not kept
     - ``rxl_link_utilization.rst``
   * - firstload-2
     - rxl_link
     - the partition's kit-update ECO on firstload-1's databases (scratch); sign-off FAIL on slack (lane 13) and port skew (lane 10)
     - -0.3
     - -0.3
     - +1.8
     - 0
     - deck passed
     - 4,758
     - ``rxl_link_utilization.rst``
   * - firstload-2
     - agung_rxl
     - the top's kit-update ECO on firstload-2's partition ECO views (scratch); sign-off FAIL on slack at ``u_link2/cfg_enable``, no slew violator
     - -2.3
     - -2.3
     - +8.0
     - 0
     - deck passed
     - 3,819
     - ``rxl_link_utilization.rst``
   * - clean-8
     - rxl_link
     - both levels in the workspace from an empty build folder, flow of commit c0b3db8; starting utilization 51.5%; sign-off FAIL on port skew (lanes 9 to 11, 47.81 ps)
     - +1.9
     - 0
     - +3.2
     - 0
     - deck passed
     - 4,745
     - ``rxl_link_utilization.rst``
   * - clean-8
     - rxl_link
     - the partition's kit-update ECO with the routed lane step (lanes 10 and 13); SIGNOFF PASS
     - +1.4
     - 0
     - +2.6
     - 0
     - deck passed
     - 4,758
     - ``rxl_link_utilization.rst``
   * - clean-8
     - agung_rxl
     - frozen top; slack passes, electrical open only on the tool: row, FAIL on ``levels`` (the partition's report)
     - +4.4
     - 0
     - +8.1
     - 0
     - deck passed
     - 3,808
     - ``rxl_link_utilization.rst``
   * - clean-8
     - agung_rxl
     - the top's kit-update ECO with the launch-clock step; SIGNOFF OPEN only on the tool: row
     - +1.2
     - 0
     - +8.1
     - 0
     - deck passed
     - 3,817
     - ``rxl_link_utilization.rst``
   * - lanestep-1
     - rxl_link
     - clean-8's routed partition, the lane step in the frozen flow and the margin unit fixed, trigger at 0 ps (scratch); sign-off passes all but ``record``
     - +2.4
     - 0
     - +3.2
     - 0
     - deck passed
     - 4,745
     - ``rxl_link_utilization.rst``
   * - lanestep-1
     - rxl_link
     - its kit-update ECO (scratch); sign-off passes all but ``record``
     - +0.1
     - 0
     - +2.0
     - 0
     - deck passed
     - 4,759
     - ``rxl_link_utilization.rst``
   * - lanestep-1
     - rxl_link
     - as above with the trigger at ``eco_setup_margin`` (scratch); sign-off passes all but ``record``
     - +3.4
     - 0
     - +3.2
     - 0
     - deck passed
     - 4,745
     - ``rxl_link_utilization.rst``
   * - lanestep-1
     - rxl_link
     - its kit-update ECO, the trigger at ``eco_setup_margin`` (scratch); sign-off passes all but ``record``
     - +3.8
     - 0
     - +2.4
     - 0
     - deck passed
     - 4,758
     - ``rxl_link_utilization.rst``
   * - lanestep-2
     - rxl_link
     - the head's frozen partition in the workspace, from clean-8's route (commit f32556d); SIGNOFF PASS
     - +3.4
     - 0
     - +3.2
     - 0
     - deck passed
     - 4,745
     - ``rxl_link_utilization.rst``
   * - lanestep-2
     - rxl_link
     - its kit-update ECO; sign-off passes all but ``record`` (change count 818 against clean-8's 890)
     - +3.8
     - 0
     - +2.4
     - 0
     - deck passed
     - 4,758
     - ``rxl_link_utilization.rst``

   * - clean-9
     - rxl_link
     - both levels in the workspace from an empty build folder, commit e840af1 (release 1.2); lane step on lanes 8 to 11 and 13; SIGNOFF PASS, ``--release`` PASS
     - +3.4
     - 0
     - +3.2
     - 0
     - deck passed
     - 4,745
     - ``clean9_signoff.txt``
   * - clean-9
     - rxl_link
     - the partition's kit-update ECO (lane step on lane 14); SIGNOFF PASS, ``--release`` PASS
     - +3.8
     - 0
     - +2.4
     - 0
     - deck passed
     - 4,758
     - ``clean9_signoff.txt``
   * - clean-9
     - agung_rxl
     - frozen top; SIGNOFF OPEN only on the port-buffer tool: row, ``--release`` FAIL on that row
     - +4.4
     - 0
     - +6.0
     - 0
     - deck passed
     - 3,809
     - ``clean9_signoff.txt``
   * - clean-9
     - agung_rxl
     - the top's kit-update ECO with the launch-clock step (``u_link2/cfg_enable``); SIGNOFF OPEN only on the tool: row, ``--release`` FAIL on that row
     - +3.5
     - 0
     - +8.1
     - 0
     - deck passed
     - 3,819
     - ``clean9_signoff.txt``
   * - power-1
     - rxl_link
     - first attempt with the SRAM clock gates (commit 9cf3cd4): the global route's hold repair stopped on RSZ-3009 at ``phy_rxd[248]``
     - -17.6
     - -683.9
     - -7.8
     - not run
     - not run
     - not kept
     - ``power.rst``
   * - power-1
     - rxl_link
     - frozen partition with the SRAM clock gates, commit 390d189; SIGNOFF PASS, power 25.52 mW
     - +2.3
     - 0
     - +0.2
     - 0
     - deck passed
     - 4,773
     - ``power.rst``
   * - power-1
     - rxl_link
     - its kit-update ECO; SIGNOFF FAIL on slack, setup -2.0 ps and hold -1.6 ps on the capture paths of lanes 0 to 3; power 25.75 mW
     - -2.0
     - -4.5
     - -1.6
     - 0
     - deck passed
     - 4,780
     - ``power.rst``
   * - power-1
     - agung_rxl
     - frozen top on the gated partition; SIGNOFF FAIL on clocks (port skew 55.1 ps at ``u_token_return.head[19]``), open on the tool: row; power 212.67 mW
     - +8.3
     - 0
     - +6.2
     - 0
     - deck passed
     - 3,824
     - ``power.rst``
   * - power-1
     - agung_rxl
     - its kit-update ECO; SIGNOFF FAIL on clocks (port skew 56.5 ps) and levels, open on the tool: row; power 214.69 mW
     - +8.4
     - 0
     - +8.1
     - 0
     - deck passed
     - 3,834
     - ``power.rst``
   * - clean-10
     - rxl_link
     - release 1.2.1's repairs, from an empty build folder (``make signoff`` started on commit 44a914f); lane step on lanes 0 to 3, 9, 10, 12 and 13; SIGNOFF PASS; power 28.58 mW over a workload that now holds the 2,048-cycle wait
     - +6.0
     - 0
     - +0.97
     - 0
     - deck passed
     - 4,712
     - ``repairs.rst``, ``rxl_link/signoff_clean10.txt``
   * - clean-10
     - rxl_link
     - its kit-update ECO (lane step on lanes 8 and 11), 129 frozen exceptions from the new check; SIGNOFF PASS; 636 changed cells
     - +2.1
     - 0
     - +0.35
     - 0
     - deck passed
     - 4,720
     - ``repairs.rst``, ``rxl_link/signoff_clean10_eco.txt``
   * - clean-10
     - agung_rxl
     - frozen top with the repaired register port; SIGNOFF FAIL on electrical (slew 381.1 ps at ``wire4004/A``), clocks (clock slew 64.7 ps at one strip register) and the port-buffer tool: row; the ECO was still being built
     - +4.3
     - 0
     - +7.9
     - 0
     - deck passed
     - 3,804
     - ``repairs.rst``, ``agung_rxl/signoff_clean10.txt``
   * - top-12
     - agung_rxl
     - the top rebuilt from its tree stage with repeaters on long clock nets (commit eb3d985), on clean-10's partition; global route
     - -2.5
     - -9.6
     - +12.0
     - 0
     - 
     - 3,763
     - ``agung_rxl_cts.rst``, ``agung_rxl/gr12_metrics.txt``
   * - top-12
     - agung_rxl
     - frozen top, routed; SIGNOFF OPEN, 28 checks pass, open only on the port-buffer tool: row
     - +4.2
     - 0
     - +4.9
     - 0
     - deck passed
     - 3,782
     - ``agung_rxl_cts.rst``, ``agung_rxl/signoff_top12.txt``
   * - top-12
     - agung_rxl
     - its kit-update ECO with the new leaf-clock step (commit 0ac5946); SIGNOFF OPEN, 29 checks pass, open only on the port-buffer tool: row; 316 changed cells
     - +3.6
     - 0
     - +6.2
     - 0
     - deck passed
     - 3,791
     - ``kit_eco.rst``, ``agung_rxl/signoff_top12_eco.txt``
   * - clean-11
     - rxl_link
     - the register port's repair from an empty build folder (``make signoff`` on commit 245c807); SIGNOFF PASS
     - +0.93
     - 0
     - +0.78
     - 0
     - deck passed
     - 4,713
     - ``clean11_signoff.txt``
   * - clean-11
     - rxl_link
     - its kit-update ECO (lane step on lanes 4, 12, 14 and 15); SIGNOFF FAIL on hold at ``FF`` (``g_lane[15].u_lane.captured[13]``) and on the frozen check; 702 changed cells
     - +3.5
     - 0
     - -0.48
     - 0
     - deck passed
     - 4,720
     - ``clean11_signoff.txt``, ``kit_eco.rst``
   * - clean-11
     - agung_rxl
     - frozen top on clean-11's partition; SIGNOFF FAIL on hold at ``FF`` into ``u_link6`` (routed trunk 38 ps apart), open on the port-buffer tool: row
     - +1.1
     - 0
     - -1.2
     - 0
     - deck passed
     - 3,791
     - ``clean11_signoff.txt``, ``agung_rxl/trunk_clean11.txt``
   * - clean-11
     - agung_rxl
     - its kit-update ECO; no verdict, the session ended during its sign-off after hold at ``FF`` had failed into ``u_link6`` (438 endpoints)
     - not kept
     - not kept
     - -11.1
     - 0
     - not run
     - not kept
     - ``clean11_signoff.txt``
   * - top-13
     - agung_rxl
     - frozen top rebuilt from its global route with the trunk's double spacing (commit dac6daf) on clean-11's partition; 28 checks pass, open on the port-buffer tool: row, record check against release 1.2.1's figures failed
     - +6.1
     - 0
     - +4.6
     - 0
     - deck passed
     - 3,793
     - ``agung_rxl/top13_stages.txt``, ``agung_rxl/signoff_top13.txt``
   * - top-13
     - agung_rxl
     - its kit-update ECO on clean-11's partition ECO; 26 checks pass, slack and frozen among them, sign-off stopped during drc; 309 changed instances; flow figures from its timing stage
     - +10.8
     - 0
     - +4.2
     - 0
     - not run
     - not kept
     - ``agung_rxl/signoff_top13_eco.txt``
   * - eco-try-1
     - rxl_link
     - partition ECO on a frozen partition equal to clean-11's, with a capture flop's own flavors tried before the lane step; lanes 4, 12 and 14 stepped; flow figures, no sign-off
     - +1.6
     - 0
     - -0.2
     - 0
     - not run
     - not kept
     - ``kit_eco.rst``
   * - eco-try-2
     - rxl_link
     - the same with a lane that meets setup kept from a hold miss (commit 6df4191); no lane stepped; 29 checks pass, slack and frozen among them, record check against release 1.2.1's figures failed; 500 changed instances
     - +1.8
     - 0
     - +0.29
     - 0
     - deck passed
     - 4,720
     - ``kit_eco.rst``, ``rxl_link/signoff_ecotry2.txt``
   * - clean-13
     - rxl_link
     - the register port's repair with the trunk's spacing and the partition ECO's finer steps, from an empty build folder (``make signoff`` on commit 77a8ff2); SIGNOFF PASS; equal to clean-11's frozen partition
     - +0.93
     - 0
     - +0.78
     - 0
     - deck passed
     - 4,713
     - ``clean13_signoff.txt``, ``rxl_link/signoff_clean13.txt``
   * - clean-13
     - rxl_link
     - its kit-update ECO, no lane stepped; SIGNOFF PASS, frozen with the 123 committed exceptions; 500 changed instances (621 by the sign-off's count)
     - +1.8
     - 0
     - +0.29
     - 0
     - deck passed
     - 4,720
     - ``clean13_signoff.txt``, ``rxl_link/signoff_clean13_eco.txt``
   * - clean-13
     - agung_rxl
     - frozen top; SIGNOFF OPEN, 27 checks pass, open only on the port-buffer tool: row
     - +6.1
     - 0
     - +4.6
     - 0
     - deck passed
     - 3,793
     - ``clean13_signoff.txt``, ``agung_rxl/signoff_clean13.txt``
   * - clean-13
     - agung_rxl
     - its kit-update ECO; SIGNOFF OPEN, 28 checks pass, frozen included, open only on the port-buffer tool: row; 309 changed instances (336 by the sign-off's count)
     - +10.8
     - 0
     - +4.2
     - 0
     - deck passed
     - 3,804
     - ``clean13_signoff.txt``, ``agung_rxl/signoff_clean13_eco.txt``
   * - clean-14
     - rxl_link
     - the same flow inputs as clean-13, from an empty build folder (``make signoff`` on commit 4e616ee); SIGNOFF FAIL on the clock slew at TT (63.1 ps against 60 at 3 pins); the layout differs from clean-13's
     - +6.1
     - 0
     - +1.1
     - 0
     - deck passed
     - 4,713
     - ``clean14_signoff.txt``
   * - clean-14
     - rxl_link
     - its kit-update ECO; SIGNOFF FAIL on the clock slew at TT (63.9 ps) and on frozen (changes outside the committed exceptions)
     - +0.4
     - 0
     - +0.74
     - 0
     - deck passed
     - not kept
     - ``clean14_signoff.txt``
   * - clean-14
     - agung_rxl
     - frozen and ECO tops; SIGNOFF FAIL only on levels, which takes the partition's verdict, beside the port-buffer tool: row
     - +9.4, +4.4
     - 0
     - +7.9, +3.9
     - 0
     - deck passed
     - not kept
     - ``clean14_signoff.txt``
   * - repeat-1
     - rxl_link
     - a second partition build on commit fcb496b (clean-14's flow inputs), compared with clean-14's; it differs from ``place.odb`` on, through ``optimize_mirroring``
     - not run
     - not run
     - not run
     - not run
     - not run
     - not kept
     - ``build_repeat.rst``, ``rxl_link/repeat1_compare.txt``
   * - repeat-2
     - rxl_link
     - two partition builds from empty folders on commit d0037ee (the flow's own mirroring); all 62 results agree; SIGNOFF PASS on the first
     - +5.6
     - 0
     - +3.4
     - 0
     - deck passed
     - 4,712
     - ``build_repeat.rst``, ``rxl_link/repeat2_compare.txt``, ``rxl_link/signoff_repeat2.txt``
   * - repeat-2
     - rxl_link
     - its kit-update ECO; every check passes but record (586 changed cells against clean-13's 621); frozen with 125 exceptions written from it
     - +4.2
     - 0
     - +2.4
     - 0
     - deck passed
     - 4,719
     - ``rxl_link/signoff_repeat2_eco.txt``
   * - clean-15
     - rxl_link
     - the flow's own mirroring, from an empty build folder (``make signoff`` on commit 62920f8, stopped in the top's detailed route); SIGNOFF PASS; equal to repeat-2's and repeat-3's partition
     - +5.6
     - 0
     - +3.4
     - 0
     - deck passed
     - 4,712
     - ``clean15_signoff.txt``, ``rxl_link/signoff_clean15.txt``, ``rxl_link/repeat3_compare.txt``
   * - clean-15
     - rxl_link
     - its kit-update ECO; SIGNOFF PASS, frozen with the 125 committed exceptions; 462 changed instances (586 by the sign-off's count)
     - +4.2
     - 0
     - +2.4
     - 0
     - deck passed
     - 4,719
     - ``rxl_link/signoff_clean15_eco.txt``
   * - clean-16
     - rxl_link
     - the repeatable partition and the first tops on it, from an empty build folder (``make signoff`` on commit 89d70c2, 4 h 00 min); SIGNOFF PASS; equal to clean-15's and repeat-4's partition
     - +5.6
     - 0
     - +3.4
     - 0
     - deck passed
     - 4,712
     - ``clean16_signoff.txt``, ``rxl_link/signoff_clean16.txt``, ``rxl_link/repeat4_compare.txt``
   * - clean-16
     - rxl_link
     - its kit-update ECO; SIGNOFF PASS, frozen with the 125 committed exceptions; 462 changed instances (586 by the sign-off's count)
     - +4.2
     - 0
     - +2.4
     - 0
     - deck passed
     - 4,719
     - ``rxl_link/signoff_clean16_eco.txt``
   * - clean-16
     - agung_rxl
     - frozen top; SIGNOFF OPEN, 27 checks pass, open only on the port-buffer tool: row
     - +3.1
     - 0
     - +7.4
     - 0
     - deck passed
     - 3,799
     - ``clean16_signoff.txt``, ``agung_rxl/signoff_clean16.txt``
   * - clean-16
     - agung_rxl
     - its kit-update ECO on commit 89d70c2; SIGNOFF FAIL on slack at ``u_link0/cfg_train_timeout[0]``, beside the tool: row
     - -1.1
     - -1.1
     - +8.0
     - 0
     - deck passed
     - 3,809
     - ``kit_eco.rst``, ``agung_rxl/signoff_clean16_eco_first.txt``
   * - clean-16
     - agung_rxl
     - the same ECO built again from its timing ECO on commit 697ca1f (the launch clock one level up); SIGNOFF OPEN, 28 checks pass, frozen included, open only on the tool: row; 315 changed instances (348 by the sign-off's count)
     - +7.1
     - 0
     - +8.0
     - 0
     - deck passed
     - 3,809
     - ``kit_eco.rst``, ``agung_rxl/signoff_clean16_eco.txt``
   * - repeat-4
     - rxl_link
     - a second partition build from an empty folder on commit 89d70c2 beside clean-16; all 70 results agree
     - not run
     - not run
     - not run
     - not run
     - not run
     - not kept
     - ``build_repeat.rst``, ``rxl_link/repeat4_compare.txt``
