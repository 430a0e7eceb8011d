=====================================================
Run 21: changed nets with their old tracks released
=====================================================

Run 21 repeated the post-route stage on run 19's route (14 threads) with
the stage scripts of 4651d4c. The incremental global route destroyed the
changed nets' wires itself, so that their old tracks were released, and
every other signal net then lost its wire and kept its guides, as in run
19. Late port registers were moved ahead of their split clock buffer
before the repair. The detailed route was stopped after round 3.

1 Late port registers
=====================

``split_long_clock_leaves`` in ``flow/cts.tcl`` puts one more buffer ahead
of the sinks of a long leaf, about 30 ps. Every port register more than
40 ps after the mean of all registers was traced towards the root to the
first split buffer, and the clock pin just below it was moved to the net
that feeds that buffer: the clock gate ``ingress.port_gate.gate``, eight
``ingress.data0`` registers, ``ingress.last0`` and two core reset copies.
On the route's extraction with placement estimates for the moved nets::

    figure                          before      after
    port registers' mean at SS      +15.3 ps    +14.6 ps
    worst port register at SS       74.5 ps     47.7 ps

The worst are now ``merge.items_front_q``, ``merge.skid_valid`` and
``merge.m_axis_tvalid`` (+46.9 to +47.7 ps), which have no split buffer on
their path. The first attempt stopped in repair_design with EST-0104,
since the moved clock nets had changed after the extraction was read; the
estimate and the extraction are now read again after the move (4651d4c).

2 Repair and detailed route
===========================

The repair was the same as in runs 19 and 20 (543 buffers on 576 nets,
416 cells resized, 4 hold buffers).

::

    round                  0       1       2       3
    run 19 reroute         67,299  18,167  16,106  3,057
    run 20 reroute         76,306  33,649  32,841  15,142
    run 21 reroute         91,966  48,041  47,771  30,499

The changed nets took short paths through the densest bins, and the
router, which had every net to route again, converged worse than in
either earlier run. The stage was stopped after round 3, and no timing
was read after it.

3 Next change
=============

Run 22 keeps every wire that the repair did not change: the incremental
global route destroys and reroutes only the changed nets, and the detailed
router routes only them. A DRT-1231 stop (run 18) unroutes the nets of the
cell that it names, and the route starts again, up to four times.
