Power recovery on the throughput workload
=========================================

Release 1.3 lowers the power of the block on the throughput workload by at
least 10% of what is not the SRAMs' fixed 10 mW per partition, at both
levels and in both databases, with every other target of release 1.2 kept
(specification, section Power and IR drop). The sign-off's ``power`` check
judges it: a gate-level run of the workload on the final netlist, at ``SS``
in mode ``func`` with extracted parasitics, plus 5 mW for each SRAM. The
top's figure is its own cells plus each partition's figure from the
partition's own run.

Measuring
---------

``make power`` traces the RTL workload run of each level's bench
(Verilator, a second top beside the bench that calls ``$dumpvars``), turns
the trace into each signal bit's transition density and duty
(``scripts/vcd_activity.py``), and reports the level at placement, after
the clock tree and on the final database (``flow/power_report.tcl``). It
sets the activity on every register output, input port, clock gate net and
macro pin and lets OpenSTA propagate the rest, and it reports by group, by
unit and by cell class. On run clean-9's databases it gave
(``runs/rxl_link/power_clean9_final.txt`` and the others beside it):

===============  =====  ==========  =============  ======  =======  =====
partition (mW)   clock  sequential  combinational  macro   leakage  total
===============  =====  ==========  =============  ======  =======  =====
placement        0.17   6.20        6.28           15.98   0.59     28.63
clock tree       3.59   6.09        6.79           15.98   0.70     32.45
final            3.54   6.17        6.85           15.98   0.72     32.54
sign-off         3.53   6.17        4.62           16.00   0.72     30.32
===============  =====  ==========  =============  ======  =======  =====

The clock tree stage is within 0.3% of the final figure, so a change is
judged there. Placement has no tree and leaves out about 3.4 mW. Clock,
sequential, macro and leakage agree with the sign-off within 0.3%. The
combinational figure is 2.2 mW high: an XOR tree's output density comes out
near the sum of its inputs' under propagation (the CRC-16 trees behind the
lanes' ``pair_slice`` registers most of all), where the gate-level run
cancels inputs that switch in the same cycle. Every flop's output activity
in the trace matched the sign-off's gate-level activity within 1% (5,489
flops). The top's own cells read 8.51 mW at final against the sign-off's
8.36.

Where the power went in release 1.2
-----------------------------------

The sign-off of run clean-9, by cell class of its instance table
(``power/instances.tsv``), without the SRAMs' fixed 10 mW:

=====================  =====  ======
partition              cells  mW
=====================  =====  ======
scan flops             5,505  6.17
SRAMs (Liberty)        2      6.00
clock buffers          625    3.45
logic gates            17,578 2.86
other buffers          5,105  1.31
hold cells             3,379  0.44
clock gates            103    0.08
total                         20.32
=====================  =====  ======

Each SRAM drew 2.86 mW through its clock pin alone. The kit's view charges
that pin 1.345 pJ on every rising and every falling edge, whatever
``ce_in`` does, and on the workload each bank's ``ce_in`` was high in 14.4%
of the cycles (the sign-off's activity: duty 0.144 on both banks).

At the top, the clock network is 5.29 of the 8.51 mW of its own cells in the
flow's report (``clkbuf*`` 4.15, ``delaybuf*`` 0.55, the trunk 0.29).

Candidates
----------

=================================  ============================  ==========================================
candidate                          figure in release 1.2         decision
=================================  ============================  ==========================================
SRAM clock edges in cycles with    5.72 mW of clock-pin power,   taken in power-1: the bank's clock is gated
no read or write                   86% of it in idle cycles      by its chip enable
SRAM enables with no access due    ``ce_in`` high in 14.4% of    kept: the enable is exactly the bank's read
                                   cycles, each a read or write  or write, so none is wasted
registers that seldom change,      572 ungated flops whose       not taken: 0.62 mW with their clock pins,
clocked every cycle                output moves in under 1% of   spread over about 30 small registers
                                   cycles: 0.62 mW               (bit-aligner state, offset copies, counters)
top clock network                  5.29 mW at final              not taken: the partitions' change alone
                                                                 meets the top's target about three times
                                                                 over
partition clock tree               3.45 mW (625 buffers)         not taken in release 1.3
hold cells                         0.44 mW (3,379 cells)         not taken: the whole class is below the
                                                                 smallest step that matters here
repair buffers                     1.31 mW, all other buffers    not taken, for the same reason
=================================  ============================  ==========================================

Run power-1: the SRAM clock gates
---------------------------------

Commit 9cf3cd4 gates each bank's clock in the SRAM wrapper through the
clock gate wrapper, enabled by the bank's chip enable, with the test enable
on ``scan_en``. The clock tree stage sizes the gate to ``ICGx5`` in LVT and
hangs it on the tree net whose arrival plus the gate's delay meets the
register mean, so the bank keeps its clock arrival. The RTL's ``ICGx1`` in
RVT gave 295 ps of slew and 203 ps of delay on the macro's 25 fF clock pin at
``SS`` (``ICGx4`` 65 ps of slew, ``ICGx5`` 55 ps against the tree's 60 ps)::

  cts: u_rx_buffer.u_bank1.u_clock_gate.u_icg/CLK on clknet_3_3_0_lclk_regs, gate delay 52.2 ps, target 233.5 ps, off by 6.4 ps
  cts: u_rx_buffer.u_bank0.u_clock_gate.u_icg/CLK on clknet_3_4_0_lclk_regs, gate delay 55.6 ps, target 230.1 ps, off by 1.3 ps

The first attempt of power-1 stopped in the partition's global route. With
the new tree the capture paths met the repair with 111 hold misses where
clean-9 had 9, and the hold repair tried to buffer a port that only held
cells load::

  [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'phy_rxd[248]'.

The capture chains' nets are now held with their cells during that repair
(commit dbd9206), and the capture-path balance after it takes them on as
before. The stage then read -5.9 ps of setup (clean-9: -18.8) and -2.7 ps of
hold (-2.4) ahead of routing. The run also carries the pin access fix of the
routed ECOs (commit 390d189, ``runs/agung_rxl_hold_route.rst``).

Run power-1 is ``make signoff THREADS=8`` on commit 390d189 in a build
folder that already held the partition's stages up to the global route,
built from the same sources. It was stopped in the top ECO's hold repair
and started again with ``SIGNOFF_ARGS=--record``, so that its sign-off runs
record their figures. The second run began that stage again and found every
earlier stage up to date by content. The flow's report read the partition
at 27.68 mW after the tree and 27.79 mW on the final database, 4.77 and
4.74 mW below clean-9's.
The sign-off read 25.52 mW (``runs/rxl_link/signoff_power1.txt``):

===============  ========  ========  ======
partition (mW)   clean-9   power-1   change
===============  ========  ========  ======
scan flops       6.17      6.19      +0.02
SRAMs (Liberty)  6.00      1.11      -4.89
clock buffers    3.45      3.44      -0.01
logic gates      2.86      2.90      +0.04
other buffers    1.31      1.29      -0.02
hold cells       0.44      0.50      +0.06
clock gates      0.08      0.08      0.00
SRAMs (fixed)    10.00     10.00
total            30.32     25.52     -4.80
===============  ========  ========  ======

The partition's kit-update ECO kept the power down (25.75 mW, against
30.53 in release 1.2), but it missed timing on the capture paths of the four
west lanes (``runs/rxl_link/signoff_power1_eco.txt``)::

  FAIL  slack        34 of 36 items passed, 141 s
          fail setup/func/SS: -0.001991 ns (at least 0), phy_rxd[19] to g_lane[1].u_lane.captured[3]$_DFF_P_/D; 4 of 11643 endpoints miss, by 0.004458 ns in all
          fail hold/func/FF: -0.001556 ns (at least 0), phy_rxd[49] to g_lane[3].u_lane.captured[1]$_DFF_P_/D; 38 of 11643 endpoints miss, by 0.02637 ns in all

The frozen partition had already left those lanes little room. Setup at
``SS`` plus hold at ``FF`` on each lane's capture flops, in ps, from the
final databases:

=====  ===============  ================  ==============
lane   clean-9 frozen   power-1 frozen    power-1 ECO
=====  ===============  ================  ==============
0      8.2 + 4.1        4.2 + 0.4         1.0 - 1.1
1      8.9 + 4.2        2.3 + 0.2         -2.0 - 1.5
2      8.2 + 3.8        3.2 + 1.1         -0.7 - 0.6
3      8.2 + 3.9        3.3 + 1.0         1.1 - 1.6
4      5.8 + 5.2        11.4 + 5.2        7.1 + 3.7
=====  ===============  ================  ==============

Lanes 4 to 15 kept 2.6 ps of hold or more in the ECO. Lanes 0 to 3 share
the early clock trunk ``early_clkbuf_trunk_0``, which the clock tree stage
hangs on the tree net whose arrival at ``SS`` comes nearest its target.
With the SRAM clock gates on the tree, that was ``delaynet_1_lclk`` in place
of clean-9's ``delaynet_2_lclk``. Both put the four lanes 40 ps ahead of
the mean at ``SS``, but at ``FF`` the new net put them only 14.2 to 15.4 ps
ahead, against 16.8 to 17.9 ps in clean-9 and 17.8 to 22.7 ps for lanes 4, 8,
12 and 15. The capture paths' hold at ``FF`` lost those 3 to 6 ps, and the
balance of the capture paths then gave up setup at ``SS`` to win part of it
back. The kit update's raised capacitance took the last few ps. The trunk
is chosen at ``SS`` alone, so nothing in the flow saw the loss at ``FF``.
This is a weakness of the clock tree stage that the gates exposed, not of
the gates, but until it is fixed the default build keeps the ungated banks,
and the change stays on its own commit (9cf3cd4).

The top's own cells drew 8.52 mW and the block 212.67 mW (250.95 in
release 1.2). The frozen top failed one more check than in clean-9
(``runs/agung_rxl/signoff_power1.txt``)::

  FAIL  clocks       14 of 16 items passed, 1057 s
          fail port_skew/func/SS/lclk: 0.055083 ns (at most 0.04705), u_token_return.head[19]$_SDFFE_PN0P_/CLK at 0.4712, mean 0.5263; 5 of 41 port registers over

The partition's view of power-1 gives an insertion delay of 244.9 ps at
``SS`` (clean-9: 247.4), and the top's tree, balanced against it, put the
top's own registers 20 ps earlier than in clean-9 (mean 525.3 ps against
545.4, ``build/agung_rxl/cts_balance.txt``). The partitions' capture flops
then stood 29.3 to 30.3 ps after that mean (clean-9: 11.9 to 13.1), at the
edge of the 30 ps that the specification allows, and five of the 41 port
registers more than 47.05 ps ahead of their mean, ``u_token_return.head[19]``
by 55.1 ps. Like the west lanes,
this is a balance that the flow sets at one point and does not check again
at the end.

The top's kit-update ECO read 214.69 mW (252.82 in release 1.2) and failed
the same port skew, by 56.5 ps at the same register, and ``levels``, since
the partition's ECO had not passed (``runs/agung_rxl/signoff_power1_eco.txt``).
Setup and hold passed at both tops: +8.3 and +6.2 ps frozen, +8.4 and
+8.1 ps after the ECO.

==================  =========  =========  ========  ==================================
configuration       clean-9    power-1    target    sign-off of power-1
==================  =========  =========  ========  ==================================
``rxl_link``        30.32 mW   25.52 mW   28.9 mW   PASS
``rxl_link-eco``    30.53 mW   25.75 mW   29.1 mW   FAIL: slack on lanes 0 to 3
``agung_rxl``       250.95 mW  212.67 mW  238.6 mW  FAIL: port skew; tool: row open
``agung_rxl-eco``   252.82 mW  214.69 mW  240.3 mW  FAIL: port skew, levels; tool: row
==================  =========  =========  ========  ==================================

Every power target is met with margin, by the partitions alone: the top's
own cells rose from 8.36 to 8.52 mW. What blocks the release is the
balance of two clock trees that the change moved: the west lanes' early
trunk, chosen at ``SS`` only, and the top's own registers against the
partitions' insertion delay. Both need a check at both corners at the end
of their stage before the gates can go into the default build. The other
candidates above stay untried, since the gates alone meet the targets.

The own checks on the ECO layouts passed, 5 of 5, and no banned instance
was found in either. Flat timing of the ECO block passed in ``func`` and
``shift`` at ``SS`` and ``FF``, with the PHY input hold at ``FF`` at +15.7 ps
(DR-9), so the west lanes' misses are against the partition's own port
budgets. On the frozen layouts, four-state reset, scan shift, SLVT share,
channels, port buffers and flat timing in ``func`` had passed when this
record was written; the rest of that set (flat timing in ``shift``, summed
IR drop, the flit rate after a full buffer and the bench seeds) was still
running and is not recorded here. The sign-off's ``lock`` check did not
compare, because the run's checkout had no lock folder beside it.
