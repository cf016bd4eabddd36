Repairs of release 1.2
======================

Release 1.2 (commit e840af1, run clean-9) had two functional faults and one
fault in its flow. All three were repaired in the RTL, constraints and flow
together, and both levels were laid out again from an empty build folder in
run clean-10.

Register access across ``lrst_n``
---------------------------------

The ``rclk`` side of the register port completed a request on any
synchronized acknowledge. An acknowledge that the ``lclk`` side raised just
before ``lrst_n`` was still in the synchronizer when the reset undid the
access, so ``rp_ack`` rose after the reset with the write lost or the read
data from before it, and inside a long reset. The port now follows
``lrst_n`` on ``rclk`` through a two-flop chain that ``lrst_n`` clears, and
holds back the completion from the first ``rclk`` edge after the fall until
the acknowledge from before the reset has dropped. The request stays up, and
the ``lclk`` side carries it out again on its reset state. In test mode the
clear is held off, because the ``lclk`` side then ignores a pulse that spans
no edge.

The bench ``tb/agung_rxl_reset_access_tb.sv`` sweeps the fall of ``lrst_n``
over cycles 15 to 44 of an access, with resets of 4, 5, 6 and 40 cycles, for
writes and reads, at three ``rclk`` phases, and with ``+test_mode_pulse`` puts
a 200 ps pulse between two ``lclk`` edges in test mode:

=====================  ===========================  ===========================
run                    commit 9b6d1a3 (release      now
                       1.2's RTL)
=====================  ===========================  ===========================
sweep, seeds 1 to 3    154 to 156 of 240 trials     240 of 240 pass
                       fail a seed
test mode, seeds 1     not run                      78 of 78 pass
to 3
=====================  ===========================  ===========================

First failure at 9b6d1a3: ``trial 32 (write, lrst_n falls in cycle 19 + 577
ps, low 4 cycles): LCTRL reads 003f1f01 after the reset, expected 00334401
(write acknowledged after lrst_n fell)``. The test mode case failed 53 of 78
trials at 44a914f, the first form of the repair, whose chain ``lrst_n``
cleared in test mode too (``no rp_ack after 400 rclk cycles``).

The chain of this repair was itself a fault: ``lrst_n`` cleared it at a time
unrelated to ``rclk``, and its output reached 35 ``rclk`` flops through
logic. Commit 245c807 replaced it with a synchronizer
(``register_port_reset.rst``).

Training after the reset message
---------------------------------

The link left down in the cycle after its reset message had been taken and
trained on whatever was on the line. The partner may take up to 1,000 cycles
to act on a message, so the line could still carry a training that it began
for an earlier train message, and the link then accepted the partner's
old-sequence flits. The link now stays in down for 2,048 cycles after the
reset message has been taken and asks for a train message again
(specification, section Link states).

The bench ``tb/rxl_link_reset_train_tb.sv`` has a partner that acts on every
message after 0 to 999 cycles, and resets the partition during its training
for a retrain message:

====================  ==========================  ============================
run                   commit 9b6d1a3              now
====================  ==========================  ============================
8 plusarg sets        8 fail                      8 pass, first new flit 2,486
                                                  (delay 0) to 3,485 cycles
                                                  (delay 999) after the reset
                                                  message
====================  ==========================  ============================

At 9b6d1a3 with a delay of 800: ``flit FRP 0 of epoch 1 left on vs_flit after
the reset, sent before the partner acted on the reset message``, then ``FRP 0
acknowledges a flit not yet sent`` when the partner's new flit 0 was refused.
The existing benches now expect the wait (bounds after a reset grow by the
derived 2,050 cycles and the message path, and monitors check the exact
``ret_train`` cycle and that nothing trains or arrives during the wait). The
link message model lets the partner act on a reset message after a delay and
forbids accepting a flit sent before it acted; the old behaviour breaks that
invariant (fault 8), and the design passes (``make model``, 14.1 million
states). The model does not delay train messages.

Frozen exceptions of the partition's ECO
-----------------------------------------

``make signoff`` rewrote the ``except`` list of ``signoff/rxl_link_eco.toml``
from the ECO's changed cells and only printed a line when it changed, and
the generator excepted every removed ``hold<N>`` cell without looking at its
path. The generator now confirms each removed hold cell in the frozen DEF as
a buffer on the single chain from a ``phy_rxd`` input to its capture
register, and names that path, and every other change that is not of the
four listed kinds is printed and left out. ``make signoff`` runs
``make eco-frozen-check``, which writes the list to
``build/rxl_link_eco/frozen_except.toml`` and fails where it differs from the
committed one.

On run clean-10 the check failed as it should: release 1.2's committed list
against the new ECO gave ``the 129 exceptions from the ECO's changes differ
from those committed``. ``make eco-frozen-except`` then wrote the new list
(124 cells widened or resized and moved by legalization, the clock buffers of
lanes 8 and 11, and ``hold7911`` and ``hold7952``, confirmed on the capture
paths of ``phy_rxd[221]`` and ``phy_rxd[233]``), and the check passes on it.
A changed-cell list with an extra ``removed hold999999`` line, a hold cell on
no capture path, gave ``not excepted: removed hold999999``, and the cell stays
out of the list, so that the sign-off's frozen check fails on it.

Run clean-10
------------

Run clean-10 built both levels from an empty build folder
(``runs/clean10_signoff.txt``). The partition was signed off, frozen and
after the kit-update ECO, and ``--release`` passed both:

=================  ==========  =========  ===========  =============
configuration      setup (ps)  hold (ps)  power (mW)   changed cells
=================  ==========  =========  ===========  =============
``rxl_link``       +6.0        +0.97      28.58        
``rxl_link-eco``   +2.1        +0.35      28.79        636
=================  ==========  =========  ===========  =============

The frozen top failed the sign-off's slew limit on one pin, besides the
port-buffer ``tool:`` row:

::

    fail slew/func/SS: 1 pins over; worst wire4004/A 0.3811 ns (at most 0.32)

``wire4004`` is a repeater of the top's tree between ``clkbuf_2_2_0_lclk``
(x = 714 um) and a leaf buffer. The split of wide clock nets after the tree
(``flow/clock_split.tcl``) moved it to 407 um and put two clones at 549 and
622 um, all fed from ``clknet_2_2_0_lclk``, which then ran 307 um. The
timing ECO gave the driver its fastest flavor, which left 381 ps at the far
end. The clock slew miss was a leaf repeater standing 99 um from its
registers. Run top-12 mends both in the tree stage
(``runs/agung_rxl_cts.rst``).

Run top-12
----------

Run top-12 rebuilt the top in clean-10's build folder from its tree stage,
with the mended tree (commit eb3d985), and then its kit-update ECO, whose
last step now moves the leaf clocks of a strip register that still misses
setup (commit 0ac5946, ``runs/kit_eco.rst``). The stages before the tree kept
their inputs, so make kept their databases. Both tops are open only on the
port-buffer ``tool:`` row, the verdict of release 1.2:

::

    SIGNOFF OPEN agung_rxl (not signed off): 28 passed; open: electrical; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF OPEN agung_rxl-eco (not signed off): 29 passed; open: electrical; not applicable: antenna, rebuilt, faults, record

=================  ==========  =========  ===========  =============
configuration      setup (ps)  hold (ps)  power (mW)   changed cells
=================  ==========  =========  ===========  =============
``agung_rxl``      +4.2        +4.9       237.05
``agung_rxl-eco``  +3.6        +6.2       238.95       316
=================  ==========  =========  ===========  =============

The electrical and clock slews pass at every corner. The frozen top's
worst register clock pin reads 27.8 ps at ``TT`` against 60
(``g_slice[6].u_slice.error_lane[5]``; 64.7 ps in clean-10). The own checks
passed on the frozen and the ECO layouts (``agung_rxl/own_checks_top12.txt``,
``agung_rxl/own_checks_top12_eco.txt``), and neither ECO layout has a banned
instance. ``signoff run --release`` was not run on the tops, since the
``tool:`` row keeps them open.
