=====================================================
Run 25: kit-update ECO on run 24
=====================================================

Run 25 ran the kit-update ECO (``make eco``, ``flow/eco.tcl`` of 3682d7b
and the kit update of ``scripts/kit_update.py``, 14 threads) on run 24's
final database and signed it off with ``make eco_signoff``
(``signoff/pme_eco.toml``, -j 14). The ECO is not signed off.

1 Changes and timing
====================

The stage replaced 12,374 banned instances, every one by resizing. On its
own extraction at SS::

    figure                    start (new kit)   after replacement   after reroute
    WNS                       -336.9 ps         -339.3 ps           -1,137.6 ps
    TNS                       -77.8 ns          -66.3 ns            -208.1 ns
    hold                      -8.6 ps           -8.6 ps             -9.6 ps
    slew / capacitance pins   1,524 / 5         1,553 / 5           3,061 / 46

repair_design inserted 194 buffers on 603 nets, setup repair ended at
-111.0 ps on ``merge.items_hits_q`` in its own estimate and hold repair at
+0.002 ps with 5 buffers. 20,396 nets had changed, and the stage routed every
signal net again::

    round          0       1       2       3      4      5      6
    run 23         88,617  26,482  23,239  7,112  5,041  4,473  4,024
    run 25         75,167  20,692  17,419  2,667  1,178  723    508

The stage took 6,649 s (peak 26.2 GB), part of it beside run 24's sign-off.
As in run 23, the reroute of the changed nets goes round and the repair is
lost (-111.0 ps estimated, -1,137.6 ps after the reroute).

2 Sign-off
==========

SIGNOFF FAIL. Lock, size, placement, structure, design, bench, equiv,
coverage, grid, frozen, rtl, parasitics, corners, mutants, macros, gatesim,
power, ir, exceptions, constrained and sdc pass. Failing::

    slack        setup SS -1,137.6 ps (1,825 endpoints, 208.2 ns), TT -551.6 ps,
                 FF -390.5 ps; hold FF -9.6 ps on 12 endpoints, both modes
    electrical   3,051 slew pins and 43 capacitance pins at SS
    clocks       port skew 50.5 ps at SS, 2 of 1,143 port registers over
    drc          52 markers (M4 bends 16, M4 vertical spacing 20, M4
                 horizontal spacing 10, M5 2, V3 3, V4 1)
    lvs          74 shorts
    crossings    the core ready level's two synchronizers had no entry in
                 signoff/pme_eco.toml; with the entry added, crossings
                 alone (--only crossings) passes

    routing      28 of 32 rule items, 492 violations in sign-off's count
    record       runs/signoff.csv has no row for pme_eco (not run with
                 --record)

Power reads 125.0 mW at TT on the workload and IR drop 2.78%.
``signoff/pending`` has no rows for pme_eco, so every miss fails rather
than stays open. ``make eco_check`` (``scripts/check_eco.tcl``) passes on
the ECO's final database::

    banned instances       0 left in 82212 instances                      PASS
    changed instances      484 of 82006 (2460 at most): 206 added,
                           0 removed, 278 resized, 0 moved                PASS
    macros                 0 of 20 moved, resized or removed              PASS
    pass-through flops     0 of 1040 moved, resized or removed            PASS
    pins                   0 of 1245 changed or removed, 0 added          PASS
