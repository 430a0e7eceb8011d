=================================
Run 17: per-unit core reset copies
=================================

Run 17 is run 16's floorplan and flow with one RTL change (acd6212): the
core reset's second staging flop has one copy per unit, 38 DFFHQNx1 cells
instantiated in ``pme_reset_sync``, each driving only its own unit's
registers. Its reason is run 16's global route, whose worst path ran from
the single staging flop through seven buffers (878 ps) to a candidate
queue, and whose routed database read the same path at -258.8 ps
(``runs/16_spread_placement.rst``). The run was made from synthesis at 3
threads beside run 16's detailed route and sign-off, in its own build
folder, and reached the detailed route.

1 Synthesis and placement
=========================

Synthesis gave 67,514 cells (run 14's netlist, which run 16 used: 67,300),
the difference being the copies, their test-mode selects and the
inverters at their inputs. The four-state reset check passed on the
netlist (control outputs known 797 cycles after release), and the bench,
coverage and mutation checks passed on the RTL (30 of 30 and 19 of 20
mutants caught once the ``core_reset`` run had its short-pulse segments,
e59daa6).

Global placement repeated its figures at 3 threads and in CI at 14 (WNS
-677.0 ps before repair in both) and took 960 s. The repair at
legalization ended at -67.0 ps (TNS -5.1 ns), worst from
``gen_bank[1].lane.read_differ[1]`` to the lane's match flags (run 16:
-20.0 ps on one crossing path). Stitching borrowed 11 chain ends, and the
30 chains hold 317 to 541 flops, each starting and ending on an ungated
flop; chain 2 ends and chain 3 starts on a reset copy.

2 Clock tree and global route
=============================

The following table compares the run with run 16 stage by stage.

=================================  ==================  ==================
Figure                             Run 16              Run 17
=================================  ==================  ==================
WNS / hold after the tree          0 / +3.4 ps         0 / +3.6 ps
hold buffers in the tree           2,636               278
cell area after the tree           26,513 um2          26,527 um2
global route overflow              175                 188
  M6 / M4 / M2                     63 / 74 / 30        88 / 59 / 32
wire length                        1,386,840 um        1,381,805 um
WNS / TNS before repair            -195.2 ps / -28.2   -556.8 ps / -32.6
                                   ns                  ns
WNS after setup repair             -72.7 ps (181 ep.)  -62.7 ps (77 ep.)
hold buffers after global route    4                   513
WNS / TNS at the end of the stage  -155.3 ps / -14.2   -68.3 ps / -1.30
                                   ns                  ns
hold at the end of the stage       -35.8 ps at FF      -3.7 ps at FF
global route stage                 6,012 s (14 thr.)   7,652 s (3 thr.)
=================================  ==================  ==================

No reset path is among the worst ten at the end of the stage. The worst
are clock gate enables and lookup candidate registers::

    -68.3  merge.g_credit[2].count[0]  ->  gen_queue[1].queue.u_head_gate.gate
    -63.7  gen_group[2].gen_offset[0].lookup.key_table.macro
                                       ->  gen_group[2].gen_offset[1].lookup.candidate_valid
    -62.7  gen_queue[4].queue.head_valid  ->  gen_bank[1].lane.u_read_gate.gate
    -46.3  merge.hidden[5]  ->  merge.front_slots[5]

The WNS before repair (-556.8 ps) was read before repair_design, and the
stage reports paths only at its end, so that path is not known. Once
repair_design had buffered the long nets, setup repair started at
-302.0 ps on a lookup's candidate mask. The hold repair after global
routing inserted 513 buffers and left -3.7 ps. Why the tree needed a
tenth of run 16's hold buffers was not traced.

3 Detailed route
================

The detailed route was started from the global route database at 12
threads and low priority beside run 16's sign-off (ROUTE_ROUNDS=10). It ran
all ten rounds in 13,456 s (peak 19.7 GB) and left fewer violations than
run 16 in every round::

    round     0       1       2       3       4      5      6      7      8      9      10
    run 16    77,737  34,103  32,665  12,320  8,979  7,159  6,433  5,767  5,250  -      -
    run 17    74,224  31,328  29,877  11,537  8,120  7,023  6,025  5,632  5,000  4,435  3,900

(Run 16 stopped after round 8.) All 3,900 lie between y = 40 and 100 um,
the band between the key macros and the banks, in two columns: x = 80 to
100 um holds 1,927 and x = 160 to 180 um holds 1,432. The square at the west
pins, which held 1,124 of run 16's last violations, holds none. By type:
1,715 end-of-line keep-outs, 1,044 shorts, 407 end-of-line spacings, 400
metal spacings, 214 cut spacings, 37 cut shorts and 83 rechecks. No antenna
violation was found.

``runs/17_route.png`` is the final stage's picture of the final views taken
straight from this route (``final.png``), scaled to 60% with 64 colours by
ImageMagick's ``convert``.

4 Post-route repair
===================

The post-route stage (``make post_route``, with 9be089f: the pass-through
ranks no longer dont_touch) ran at 12 threads with ROUTE_ROUNDS=4. On the
extracted routed wires its start read, with both scenes loaded::

    WNS -243.35 ps at SS  gen_bank[3].lane.even_match[54]
    TNS -40.3 ns
    hold -15.32 ps at FF  passthrough.rank1_data[262] (scan input)

repair_design fixed 665 slew and 4 capacitance violations with 608
buffers and 42 resized cells. Setup repair resized 2,375 cells and added
10 buffers, and ended at -22.5 ps on 52 endpoints (TNS -75 ps), worst
``watermark_unit.age_order[1]``. Hold repair added 5 buffers and ended at
+5.1 ps. No RSZ-3006 stop occurred. Legalisation moved 3,003 cells (at
most 19 um), and 6,472 nets were unrouted for the incremental global and
detailed route.

The incremental detailed route that followed (ROUTE_ROUNDS=4) counted
2,016,908 violations at 50% of its round 0, against 3,900 in the routed
database it started from, and was stopped as not converging. Its cause was
not traced. The post-route stage of run 17 therefore has no result, and
its repaired figures above are the flow's estimate before rerouting.

5 Sign-off of the route's views
===============================

``signoff run signoff/pme.toml -j 8`` ran whole (both modes) on the final
views taken straight from the detailed route, without the post-route
repair, in a folder of its own (4,500 s). SIGNOFF FAIL: 22 checks pass;
slack fails; routing, drc, lvs, clocks, electrical and record are open.
Against run 16 (same kind of views)::

    figure                        run 16                 run 17
    setup func SS                 -258.8 ps, 1,435 ep.   -243.3 ps, 824 ep.
                                  (core reset)           (gen_bank[3] lane match)
    output setup                  -36.7 ps s_axis_tready met
    setup shift SS                -17.6 ps, 8 ep.        -97.8 ps, 163 ep.
    hold FF                       -15.9 ps, 6 ep.        -8.3 ps, 15 ep.
    port skew SS                  159.1 ps               112.2 ps (915 of 1,143)
    clock slew TT                 38.5 ps                50.4 ps
    slew pins over SS             4,655                  4,138
    router violations (sign-off)  5,158                  3,832
    shorts (routing)              1,456                  1,000 reported
    drc markers                   377 (96 windows)       233 (101 windows)
    lvs shorts                    338                    222 (one VDD to VSS)
    IR drop                       1.98% / 2.06%          2.14% (worst rail)
    power TT                      121.5 mW               121.0 mW

The core reset no longer appears among the failing paths. The port skew
worst register is ``gen_group[3].gen_offset[0].lookup.key_read`` at
551.5 ps against a mean of 439.3 ps. The record check fails as before: the
run was made without ``--record``.

The project's own checks on these views: scan flush passed, the four-state
reset check passed, and ``check_targets.tcl`` measured SLVT at 5.5% (4,520
of 81,894) and 30 chains of 317 to 541 flops (pass), utilization 58.8%,
but failed aspect ratio and pin edges as not measured, because the folder
held no floorplan database; those two stand from run 16.

6 Next
======

Find why the incremental detailed route of the post-route stage starts
from two million violations before running it again; balance the port
registers' clock arrivals; the shift-mode setup on the APB register path.
