=====================================================
Run 20: full global route for the changed nets
=====================================================

Run 20 repeated run 19's post-route stage on run 19's route (same
database, 14 threads) with the stage scripts of 57ec6e3. After the repair,
every signal net was unrouted and a full global route was made with the
global route stage's layer adjustments. The 79,302 nets that the repair
had not changed then got their 1,072,507 guides from the route back, so
that only the 2,451 changed nets took new guides. The stage was stopped
by an error in its last report, and it was not signed off.

1 Repair and global route
=========================

The repair was the same as in run 19 (543 buffers on 576 nets, 64 cells
resized by repair_design, 416 cells resized and 11 buffers by setup
repair, 4 hold buffers). The full global route took 7 minutes: overflow
200, wire length 1,376,555 um.

2 Detailed route
================

::

    round                  0       1       2       3       4       5       6
    run 19 reroute         67,299  18,167  16,106  3,057   1,670   1,021   799
    run 20 reroute         76,306  33,649  32,841  15,142  12,201  10,751  9,887

The mixed guides routed worse than either the old guides alone (run 19)
or new guides for every net (a scratch run on run 19's route: 5,573 after
round 6).

3 Timing on the stage's own extraction
======================================

::

    figure                      run 19 (post-route stage)   run 20
    WNS / TNS at SS             -471.7 ps / -30.9 ns        -164.4 ps / -10.46 ns
    hold                        +5.7 ps                     +6.35 ps
    slew pins over              1,537                       829
    worst port register         73.9 ps                     73.7 ps

The worst path ends at ``gen_bank[0].lane.odd_match[53]`` (-164.4 ps).
The changed nets kept short paths, but the detailed router went round its
own violations.

4 Stop
======

After the extraction and the timing reports, ``report_cell_usage``
stopped with ``wrong # args: should be "llength list"`` (line 85 of the
stage script), after it had printed its table. make then deleted
``post_route.odb`` as the output of a failed recipe, so the final views
and sign-off were not made. The error was not reproduced, and its cause
was not found; run 19 passed the same line with the same command.

5 Cause of the detours, and the next change
===========================================

The global router's source shows how an incremental route treats a
routed database. ``global_route -start_incremental`` counts every
detailed wire as used tracks, and ``-end_incremental`` releases a changed
net's tracks only when it destroys that net's wire itself. Runs 18 and 19
destroyed the changed nets' wires before ending the incremental route, so
their old tracks stayed counted beside their new paths, and in the dense
bins the changed nets went round.

A scratch session on run 19's route and extraction repeated the repair
and ended the incremental route with the changed nets' wires left in
place. The sums of the guide boxes' half perimeters, against those of the
global route stage's guides::

    net                  route stage    run 19 method    wires left to the router
    wire16769's net      270.8 um       622.4 um         249.7 um
    net13930             244.5 um       262.1 um         121.4 um
    net14598             193.2 um       607.1 um         206.9 um
    nets over +50 um     -              104              6

Run 21 takes this method: the global route destroys the changed nets'
wires, and every other signal net loses its wire afterwards and keeps its
guides.
