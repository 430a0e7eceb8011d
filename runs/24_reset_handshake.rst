=====================================================================
Run 24: one view of the core reset, functional-mode checks, backlog
=====================================================================

Run 24 is the first layout of the RTL of 5f40977: the APB slave sees the
core reset only through the core's ready level, the RTL assertions hold only
with scan_en low, and backlog rule 5 counts the hit FIFOs as the smaller of
their entries and one record a beat over their tag span plus two. It was
built from synthesis at 14 threads on a new machine with the stage scripts of
f1b3489, which differ from run 19's only in that the routing stage reads its
layer adjustments from ``flow/layers.tcl``, with the same values.

1 Synthesis to global route
===========================

::

    figure                              run 19              run 24
    synthesized cells                   66,440              66,531
    placement WNS                       -58.7 ps            -63.6 ps
    global route overflow               170                 216
    WNS after setup repair              -30.9 ps            -125.0 ps
    WNS / TNS at the end of the stage   -63.8 ps / -0.49 ns -124.7 ps / -2.78 ns
    hold at the end of the stage        +8.5 ps             -26.0 ps
    global route stage                  3,624 s             4,391 s

The worst path at global route is new. It runs from the hit FIFO tail tags
(``merge.tail_tag``) through the search for the newest tag, the span and the
compare with the entries to ``merge.items_hits_q``, about 35 cells, all but
the flops SLVT. Hold repair inserted 765 buffers and stopped at -26.0 ps on
scan inputs of the hit FIFO pointers.

2 Detailed route and post-route repair
======================================

::

    round                  0       1       2       3       4
    run 19 route           72,039  28,824  28,561  10,764  7,542
    run 24 route           66,405  23,338  21,320  5,395   3,133

On the extraction of that route the post-route stage started at WNS
-135.2 ps (TNS -10.0 ns) and hold -9.5 ps. repair_design inserted 187
buffers on 429 nets, setup repair ended at -87.0 ps on ``merge.items_hits_q``
in its own estimate, and hold repair at +5.0 ps with 28 buffers. 1,569 nets
changed, and the stage routed every signal net again::

    round                  0       1       2       3      4      5      6
    run 19 reroute         67,299  18,167  16,106  3,057  1,670  1,021  799
    run 24 reroute         65,358  19,977  18,132  3,380  1,774  1,202  871

The stage took 3,366 s. On its own extraction after the reroute it read WNS
-275.9 ps (TNS -30.3 ns) and hold -4.1 ps. The flow's clock balance put the
port registers' mean 1.8 ps before the mean of all registers at SS, the
worst 46.1 ps away.

3 Sign-off
==========

``signoff run signoff/pme.toml --record`` on the final views, -j 8, 2,525 s:
SIGNOFF FAIL, 22 checks pass. Against run 19::

    figure                          run 19                 run 24
    setup SS (func)                 -471.7 ps, 397 ep.     -275.9 ps, 576 ep., TNS -30.32 ns
    setup TT / FF (func)            -196.4 / -50.8 ps      +7.4 / +158.1 ps
    setup shift SS                  -124.7 ps              +90.5 ps
    hold FF (both modes)            +5.7 ps                -4.1 ps on 4 endpoints
    port skew SS                    73.9 ps, 10 over       46.1 ps, met
    clock slew TT                   34.6 ps                43.8 ps
    slew pins SS / capacitance      1,492 / 3              1,052 / 5
    drc markers                     72 (96 windows)        49 (101 of 504 windows)
    lvs shorts                      93                     101
    routing items failing           25 of 29 (774)         26 of 30 (850)
    IR drop                         2.04%                  2.63%
    power (TT, workload)            120.7 mW               120.3 mW

The worst setup path runs from ``gen_queue[0].queue.second_pointer[9]`` to
``watermark_unit.age_order[6]``. The backlog count path reads -150.7 ps. The
hold misses are four history bits from the ingress into the fan-out copy
(``ingress.history[319]`` to ``fanout.lane_history1[319]``). Slack failed on
that hold miss, which had no pending row, and on the pending row of shift
setup, which no longer fails; clocks failed only on the pending row of port
skew, which no longer fails. Both rows are gone from ``signoff/pending`` and
a hold row is in. Run again with that list (``--only
slack,clocks,electrical``, -j 4), slack and electrical read OPEN (36 of 39
and 1 of 13 items passing, every miss on the list) and clocks passes (16 of
16). Crossings pass with the
core ready level's two synchronizers.

On the final views the scan flush passes (30 chains, 16,025 flops) and
``scripts/check_targets.tcl`` passes (58.9% final utilization, 1.599:1,
SLVT 5.1%, 30 chains of 317 to 544 flops). ``scripts/reset_check.sh`` was
run on the synthesized netlist and passes; run on the final netlist it
fails to compile, because it maps LVT cells to the kit's RVT models but not
SLVT cells, so the final netlist is not reset-checked.

4 Hand-off constraints
======================

The views stage's order was tried on run 24's route database at SS, each
order in a session of its own, writing the SDC and running
``scripts/check_port_delays.py`` on it: with the constraints read before the
tree flag and the extraction (da80ea2) 0 of 2,474 port delays name a
reference pin; with the order of f4e6718, 2,474 of 2,474. ``make views`` on
run 24's final database wrote the SS and FF views, and the check passed on
its SDC (2,474 of 2,474).

5 Not done
==========

- The backlog count path is a consequence of 5f40977, found only at global
  route. Taking the newest tag from the lanes' notices into a register of
  its own would leave a subtraction and a compare before
  ``merge.items_hits_q``; that change has not been made.
- No ECO on the routed database fixes the four hold misses.
