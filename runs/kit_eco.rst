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
