Pin access in the routed ECOs
=============================

The top's hold repair runs on the routed database and routes its changed
nets again with ``flow/eco_detail.sh``. In every clean build up to run
clean-9 the first of those routes stopped on one pin, and the wrapper's
second session, with that net's wire destroyed, passed
(``build/agung_rxl/logs/12_hold_route_1.log``)::

  [ERROR DRT-1231] Pin u_token_return.head\[17\]$_SDFFE_PN0P_/SE does not have access point

Cause
-----

Nothing had changed around the flop. In ``route.odb`` (before the hold
repair) and ``hold_guided.odb`` the cell ``u_token_return.head[17]`` is the
same SDFHx1_ASAP7_75t_L, R0 at (713.988, 131.490), with the same neighbours
and no hold cell near it, and its SE net (``net1161``, a scan-enable branch)
has the same wiring. A route started from ``route.odb`` stops on the same
pin, so the hold repair plays no part.

The first detailed route left ``net1161`` cut on the pin itself. Its wire
has two M2 segments that meet at x = 714.210 um, inside the SE pin's M2
shape (714.199 to 715.217 um)::

  NEW M2 ( 714033 131535 ) ( 714210 * 0 )
  NEW M2 ( 714210 131535 ) ( 714213 * 0 )

714.210 um is a gcell line (1253 x 0.570 um), and the detailed router's
workers end on gcell lines (7 gcells, 3.99 um, in the first pass). Every
access point of the pin lies at x = 714.213 um or east of it, on the first
M3 track over the pin. When the router starts again on a routed net, it
finds the net's pins from the wire's ends. The worker west of the line sees
the wire end on the SE shape, takes the pin, keeps only the access points
inside its own box, finds none, and stops. The first pass visits every
worker, so the stop is certain. Destroying the wire removes the cut, which is
why the second session passed.

A scan of every wire of ``hold_guided.odb`` found three wire ends on a gcell
line inside a pin of their own net: ``net1161`` above, and ``net1125``
(``count[9]`` SE in ``g_slice[5]``) and ``net4667`` (``count[0]`` SI in
``g_slice[0]``), cut on lines that the router uses as worker edges only in
its offset iterations, which the first route of run clean-9 did not reach
there. The partition's routed database has four such cuts, which its
kit-update ECO route starts from.

Fix
---

Before its first route, ``flow/eco_detail.tcl`` now destroys the wire of
each signal net whose wire ends on a gcell line inside one of its own pins,
and prints an ``eco_route:`` line for each. The check takes about 3 s. On
run clean-9's ``hold_guided.odb`` it took exactly the three nets above, and
the first route then passed at 4 threads in 26 minutes with no violation,
no antenna violation and no pin left cut. Wire length was 288,905 um and
vias 264,790, against 288,905 um and 264,795 in clean-9's second session.
The retry in ``flow/eco_detail.sh`` stays for any other loss of access.

That trial did not go on to parasitics, timing or the stages after the
hold repair. Run power-1 is the first build with the fix in every routed
ECO. Its top took five nets, none of them the three above, because its
routing differs, and its first hold route passed with no second session
(``build/agung_rxl/logs/12_hold_route_1.log``)::

  eco_route: net915 routed afresh, its wire was cut on u_token_return.tokens\[57\]$_SDFF_PN0_/SE
  eco_route: net918 routed afresh, its wire was cut on u_token_return.tokens\[23\]$_SDFF_PN0_/SE
  eco_route: net920 routed afresh, its wire was cut on u_token_return.tokens\[36\]$_SDFF_PN0_/SE
  eco_route: net966 routed afresh, its wire was cut on g_slice\[0\].u_slice.error_lane\[6\]$_SDFF_PN0_/SE
  eco_route: net1182 routed afresh, its wire was cut on g_slice\[6\].u_slice.g_lane\[5\].u_lane_counter.count\[10\]$_SDFF_PP0_/SE
  eco_route: 0 violations after detailed routing
