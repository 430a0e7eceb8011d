=====================================================================
Run 26: the post-route reroute to round 16, short-edge gaps measured
=====================================================================

Run 26 is a layout of the RTL of 5f40977, as run 24, built from synthesis
at 14 threads on a new machine with the stage scripts of d4959ee. They
differ from run 24's in one place: the post-route stage, whose route is the
one the GDS carries, routes to the end of round 16 (or until the router
finds no violation) in place of round 6, after which run 24's route had
871 violations left. Run 24's GDS broke the kit's spacing rules on M1 to
M6 and V3 to V5 and the width rule of V3, and the flow's deck, which
sign-off runs on a fifth of the die's windows, drops M1 to M3 gaps under
18 nm that touch an edge of 36 nm or less. Those
gaps are now measured on the whole GDS by ``signoff/rules/short_edges.drc``
(a93de49), which sign-off's drc check runs as an own deck.

1 Synthesis to detailed route
=============================

Synthesis gave 66,531 cells, as in run 24, and placement ended at WNS
-63.6 ps, as in run 24. The stage scripts up to detailed routing are run
24's; the global route came out slightly different::

    figure                              run 24              run 26
    global route overflow               216                 195 (M6 85, M4 59, M2 37)
    WNS / TNS at the end of the stage   -124.7 ps / -2.78 ns -124.2 ps / -1.62 ns
    hold at the end of the stage        -26.0 ps            -1.9 ps
    global route stage                  4,391 s             4,331 s

    round                  0       1       2       3      4
    run 24 route           66,405  23,338  21,320  5,395  3,133
    run 26 route           65,895  22,763  20,993  5,800  3,216

The detailed route stage took 3,861 s; for about 30 minutes of it the CI
run of d4959ee ran beside it.

2 Post-route repair and route
=============================

On the extraction of the route the stage started at WNS -120.3 ps (TNS
-5.14 ns), hold -9.6 ps and 1,226 slew pins. repair_design inserted 177
buffers on 419 nets, setup repair ended at -88.3 ps on
``merge.items_hits_q[4]`` in its own estimate, and hold repair at +5.0 ps
with 58 buffers. 1,195 nets changed, and the stage unrouted them and the
80,777 others and routed every signal net again from the guides::

    round          0       1       2       3      4      5    6    7    8    9    10   11   12   13   14   15   16
    run 24         65,358  19,977  18,132  3,380  1,774  1,202 871  -    -    -    -    -    -    -    -    -    -
    run 26         64,492  18,896  17,175  2,957  1,479  944  700  579  360  260  129  82   45   44   44   34   34

Rounds 3 to 16 took about 28 minutes together. The 34 violations left
(``build/pme/reports/post_route_drc.rpt``) are 11 metal spacing (M3 6, M2
3, M4 2), 9 shorts (M4 4, M2 3, M3 2), 7 end-of-line (M2 4, M4 3), 6
recheck and one V3 cut spacing. 23 of them lie within 0.5 um of the column
of supply via stacks (M2 to M5, one every row) under the M5 strap at x =
71.58 um, between y = 50 and 66 um, 3 beside the stack column at x = 66.37
um, 7 at x = 76.8 to 82.4 um, y = 73 to 81 um, and one at (173.76, 67.49).

The stage took 5,592 s (peak 24.7 GB). On its own extraction after the
route it read WNS -334.6 ps (TNS -47.60 ns), hold -12.1 ps, 1,190 slew pins
and 1 capacitance pin, against -275.9 ps, -4.1 ps and 1,052 in run 24 after
round 6. Whether rounds 7 to 16 or the other route of rounds 0 to 6 made
the difference was not measured.

3 Sign-off
==========

``signoff run signoff/pme.toml --record`` on the final database and GDS,
-j 9, beside the trials below, 2,403 s: SIGNOFF OPEN with 23 checks
passing; routing, drc, lvs, slack and electrical are open, each miss on
the pending list brought to run 26. Against run 24::

    figure                          run 24                 run 26
    setup SS (func)                 -275.9 ps, 576 ep.     -334.6 ps, 633 ep., TNS -47.66 ns
    setup TT / FF (func)            +7.4 / +158.1 ps       -59.1 ps on 1 ep. / +101.0 ps
    setup shift SS                  +90.5 ps               +29.8 ps
    hold                            -4.1 ps at FF, 4 ep.   -6.5 ps at FF (19 ep., 41.3 ps in all); -4.4 ps at SS and -1.9 ps at TT on 1 ep.
    port skew SS / clock slew TT    46.1 / 43.8 ps         42.5 / 42.7 ps
    slew pins SS / capacitance      1,052 / 5              1,154 / 1
    drc deck markers                49 (101 of 504 win.)   4 (101 of 504 windows)
    own deck (short edges)          not run                7 (M2 1, M3 6), whole die
    lvs shorts                      101                    6
    routing items failing           26 of 30 (850)         11 of 15 (28)
    IR drop                         2.63%                  2.58%
    power (TT, workload)            120.3 mW               120.1 mW

The four deck markers are two M4 bends (M4.AUX.3) at (71.53, 51.84) and
(71.63, 51.84) and two M4 vertical spacings (M4.S.1) at (71.58, 53.98), all
at router violations beside the via stack column at x = 71.58 um. The own
deck's seven gaps, one on M2 at (71.06, 62.45) and six on M3 at x = 71.63
and 66.2 to 66.4 um, each lie on one of the router's metal spacing
violations.

``signoff run signoff/pme.toml --only drc --seed 3`` (-j 3, its own
``--out``) read another draw of 101 windows (which windows it drew was not
listed): OPEN with the same seven own-deck gaps
and four deck markers, all M4 bends (M4.AUX.3) at (71.72, 63.46), (71.82,
63.46), (82.33, 81.00) and (82.43, 81.00), at the router's M4 shorts
there. Neither run found any of the other rules that run 24's GDS broke
(M1.S.1 to M3.S.1 in the deck, M6.S.2, V3.S.2, V3.W.1, V4 and V5 spacing).
The two draws together read 202 windows of 504 or fewer (they may share
some); the rest of the die was read by the own deck alone.

The worst setup path runs from ``gen_queue[2].queue.head_valid`` to the
read gate enable of bank 1's lane (``gen_bank[1].lane.u_read_gate.gate/ENA``).
The worst hold miss at FF ends on the bank 1 SRAM's write enable, from
``gen_bank[1].arbiter.table_is_write``; at SS and TT one scan path from
``scan_in[8]`` into ``merge.g_credit[2].count[3]`` misses.

On the final views the scan flush passes (30 chains, 16,025 flops) and
``scripts/check_targets.tcl`` passes (58.6% final utilization, 1.599:1, SLVT
4.5%, 30 chains of 317 to 544 flops, no pin off its edge). ``make views``
wrote the SS and FF views, and ``scripts/check_port_delays.py`` passed on
its SDC (2,474 of 2,474 port delays name a reference pin).

4 Trial: further rounds on the routed database
==============================================

``make route_cleanup NUM_CORES=5`` (``flow/route_cleanup.tcl``, not part
of ``make final``) opened the post-route database, removed the fill and ran
the router again, whose rounds 0 to 2 on a routed database route only what
is unrouted and whose later rounds rip up around violations (as the
router's source reads). It ran beside
sign-off and was stopped after 49 minutes, halfway through its round 0
(13 violations counted so far), with no database written. It is not
judged.

5 Not done
==========

- The 34 router violations and what they leave in the GDS (4 deck
  markers on the windows read, 7 short-edge gaps, 6 lvs shorts, 28 in
  sign-off's routing check) are not cured. 26 of them lie in dense logic
  beside two supply via stack columns; curing them needs a placement or supply change there, or
  further rounds that do not undo the timing.
- Setup at SS is 58.7 ps worse than run 24's, and setup at TT and hold at
  SS and TT, met in run 24, now miss.
- The ECO (``flow/eco.tcl``) still ends its route after round 6; it was not
  run on run 26.
