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
