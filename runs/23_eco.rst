=====================================================
Run 23: first kit-update ECO to the final views
=====================================================

Run 23 ran the kit-update ECO (``flow/eco.tcl`` of 3682d7b, 14 threads)
on run 19's final database, with the kit update of
``scripts/kit_update.py`` (24 banned cells, 10% more capacitance on M1 to
M7), and wrote final views from it. It is the first ECO to reach its
final views. The stage was run by hand with ``ECO_START`` set to run 19's
``final.odb``, since make starts it from the current flow's own final
database. Sign-off of the ECO (``signoff/pme_eco.toml``) was started and
stopped before it ended, for lack of time, so the ECO is not signed off.

1 Changes
=========

The stage replaced 12,052 banned instances, every one by the
full-strength cell of the same footprint height (no AOI333 or OAI333 was
in the design). ``scripts/check_eco.tcl`` on the ECO's final database::

    banned instances       0 left in 81106 instances                      PASS
    changed instances      1345 of 80811 (2424 at most): 295 added,
                           0 removed, 1050 resized, 0 moved               PASS
    macros                 0 of 20 moved, resized or removed              PASS
    pass-through flops     0 of 1040 moved, resized or removed            PASS
    pins                   0 of 1245 changed or removed, 0 added          PASS

2 Timing and route
==================

::

    figure (stage's own extraction, SS)   start     after replacement   after reroute
    WNS                                   -549.2    -549.7 ps           -3,064.3 ps
    TNS                                   -55.9     -56.6 ns            -957.3 ns
    hold                                  +5.2      +5.2 ps             -1.0 ps
    slew / capacitance pins               2,596/7   2,846/7             5,302/105

The repair ended at -23.9 ps in its own estimate (275 buffers and 41
resized cells by repair_design, 18 buffers and 1,220 resized cells by
setup repair, 2 hold buffers). 21,186 nets had changed, and the stage
then unrouted every signal net and routed it again from the guides, as
the post-route stage does::

    round          0       1       2       3      4      5      6
    violations     88,617  26,482  23,239  7,112  5,041  4,473  4,024

The stage took 5,278 s (peak 25.9 GB). With 21,186 changed nets, the
incremental global route's detours (runs 19 and 20) are far worse here
than after run 19's own repair, and the ECO loses its repair on them.
The ECO needs the same cure as the post-route reroute.
