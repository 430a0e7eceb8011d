=====================================================================
Run 28: no cell beneath the supply via stacks, a clean detailed route
=====================================================================

Run 28 is a layout of the RTL of 5f40977, as runs 24 to 27, built from
synthesis at 14 threads on a new machine. Its stage scripts are those of
6a0dcbc: run 27's (7df2f1b) with two changes for the route's faults and
one for the port skew that the new route brought.

1 The faults and their cause
============================

Run 26's post-route route, which run 27 kept, left 34 router violations
after round 16 (44, 44, 34, 34 in rounds 13 to 16). 23 lay within 0.5 um
of the column of M2-to-M5 supply via stacks under the M5 strap pair at x =
71.52 to 71.83 um (y = 50 to 66 um), 3 beside the pair at x = 66.12 to
66.43 um, and 7 at x = 77 to 82 um, y = 73 to 81 um, beside the 1.7 um M5
piece at x = 82.32 um that the core grid leaves between displacement macro
``gen_group[2].gen_offset[0]`` and bank 1. Sign-off's lvs traced VDD and
VSS joined to the signal nets of those violations. Of the 19 rule faults
reported in run 24's GDS, 8 lay on a strap's via stacks (M3 at x = 66.21,
71.63, 98.61 and 152.63 um, V3 at 71.80 and 98.73 um, V4 at 82.31 um), in
four parts of the die.

Each strap of the core grid stands on a via stack at every rail it
crosses, one every 0.54 um, with pads 90 nm wide on M3 and 104 nm on M4.
Under a strap pair they wall off 0.34 um of M3 and the rail tracks of M2
and M4, and a cell beneath them has its pins among the stacks, where only
M2 between the rails reaches them. The via stack geometry was read from
``pdn.odb`` (``VIA23_1_3_36_36``, ``VIA34_1_2_58_52``, ``VIA45_1_2_58_58``
at x = 71.72 to 71.83 um).

The 18 shortest M5 pieces (1.13 um for VDD, 1.67 um for VSS) stand in the
6 um gaps between the displacement macros and the banks, where the pin
nets of both turn. Each feeds three (VDD) or four (VSS) rails of its gap
from an M6 piece; the rails also reach the straps on either side.

A trial global route of the unchanged placement (``make congestion``,
stage scripts of e5b7ed8) overflowed 49, 3 of it in the 10 um bin at x =
70, y = 60 um; the cell density there was 70 to 80%, as along the whole
band between the key macros and the lanes (x = 15 to 95 um and 185 to
255 um). Density alone does not single out the columns that failed.

2 Changes (fe81622)
===================

- ``flow/supply_columns.tcl``, ``trim_supply_stubs``, called by
  ``flow/pdn.tcl``: the M5 pieces shorter than half the strap pitch go,
  with the 288 shapes of their via stacks and their vias to M6. The grid
  check (``check_power_grid``) finds every shape of VDD and VSS connected.
- ``supply_column_blockages``, called by ``flow/place_detail.tcl`` before
  its first legalisation: a placement blockage over every strap pair that
  stands on M2-to-M5 stacks, from its first to its last stack and as wide
  as the pads, stopping short of the fixed row-end and tap cells (93
  blockages, 1,670 um2). The blockages stay in the database for every later
  legalisation (tree, global route repair, post-route repair) and
  ``route_and_fill`` removes them before the fill. The ECO sets them again
  before it legalises its cells.

The blockages come after global placement: the placer charges every
blockage to every fence as fixed area (run 10), so they could not go in
earlier. In a trial on the tree database of the stage scripts of e5b7ed8,
one legalisation under them moved 33,378 cells by 0.6 um on average (6.1
um at most); with every cell locked but the 12,710 beneath a column, 443
hit FIFO flops found no site (DPL-0036), so legalisation moves all cells.

3 Run to the route
==================

Global placement was the same as without the change (TNS -10,419.54 ns,
WNS -311.8 ps in both); a build with the stage scripts of e5b7ed8 to the
tree, made on the same machine before the change, gave the left column::

    figure                              e5b7ed8            run 28
    first legalisation, HPWL            830,341 um         838,786 um (+1.0%)
    detailed placement WNS / TNS        -63.6 ps / -0.70 ns  -59.4 ps / -0.69 ns
    tree WNS / TNS                      -86.0 ps / -1.50 ns  -88.1 ps / -1.15 ns

``make check`` on ``place.odb`` fails two of its hold buffer room items:
beside displacement macros ``gen_group[0].gen_offset[1]`` and
``gen_group[1].gen_offset[0]`` it counts 7.9 and 4.7 um2 free against 8.5
for five buffers an input. The strap pair at x = 39.12 um lies in the
second one's band. The check was not run on the placement without the
blockages.

Against run 26::

    figure                              run 26              run 28
    global route overflow               195 (M6 85, M4 59, M2 37)  228 (M6 102, M4 77, M2 35)
    WNS / TNS at the end of the stage   -124.2 ps / -1.62 ns  -110.6 ps / -1.48 ns
    global route stage                  4,331 s             2,995 s

    round                  0       1       2       3      4
    run 26 route           65,895  22,763  20,993  5,800  3,216
    run 28 route           62,518  21,524  19,781  4,645  2,701

The route stage took 2,018 s. Of the global route's 228 overflow, 106
lie in the two 10 um bins at x = 80 um, y = 70 and 80 um: horizontal
demand over displacement macro ``gen_group[2].gen_offset[0]``, where only
M6 crosses (capacity 8 a cell), and in the 6 um gap between it and bank 1.

4 Post-route stage
==================

On the extraction of the route the stage started at WNS -135.8 ps (TNS
-4.08 ns). repair_design inserted 174 buffers on 389 nets, setup repair
ended at -82.0 ps in its own estimate (261 cells resized, 220 of them by
threshold voltage) and hold repair at +5.3 ps with 23 buffers. 1,196 nets
changed, and every signal net was routed again from the guides::

    round     0       1       2       3      4      5    6    7    8    9    10   11  12  13  14  15  16
    run 26    64,492  18,896  17,175  2,957  1,479  944  700  579  360  260  129  82  45  44  44  34  34
    run 28    60,366  18,173  16,425  2,892  1,342  867  619  505  392  230  142  11  6   6   0   -   -

The router found no violation after round 14 and stopped there. The stage
took 3,563 s (peak 24.7 GB). On its extraction it read WNS -278.7 ps and
TNS -71.04 ns, with 928 slew pins, against -81.96 ps in the repair's own
estimate: as in run 26 (section 1 of run 27's record), the reroute of
every net took the changed ones round.

5 Route repair
==============

The route repair stage (swaps of threshold voltage only, no wire changed)
made 644 swaps for setup and 22 for hold, and read WNS -181.2 ps, TNS
-2.19 ns and hold +5.0 ps in the flow's view. A first sign-off run on that
database (section 6) failed its port skew item: the staging flop of reset
copy 19 (``core_reset_sync.gen_copy[19].staged_second``, the head of a
scan chain, at x = 58.4, y = 53.7 um) took its clock 55.3 ps after the
port registers' mean at SS, against 50 allowed. Its clock comes through
``clock_split_20`` and ``clkbuf_leaf_146_clk_regs``, which drive only a
few flops, after 71 and 61 ps of wire further up the tree. ``flow/port_skew.tcl``
(6a0dcbc) now follows the swaps: each port register more than 45 ps
after the mean takes its clock buffers, leaf first, to the next faster
threshold voltage, where a buffer's subtree holds at most 16 registers and
no swap lowers the worst setup or hold slack. It took those two buffers to
SLVT (three rounds, the third found no buffer to change), and the worst
port register fell from 55.3 to 42.1 ps in the flow's measure (against the
mean of all registers); the other figures of the stage did not move.

6 Sign-off
==========

A first run (``signoff run signoff/pme.toml --record``, -j 5, beside the
ECO, stage scripts of fe81622 before the port skew swaps) ended SIGNOFF
FAIL with 22 checks passing. routing, drc and lvs failed only on their
pending rows, under which nothing failed any more ("remove the row"), as
did electrical on its capacitance row; clocks failed its port skew item
(section 5). With those four rows removed from ``signoff/pending`` and the
port skew swaps made, the full run on the final database and GDS
(-j 8, beside the ECO and a CI run, 2,557 s) ended SIGNOFF OPEN with 26
checks passing; slack and electrical are open, each miss on its pending
row. Against run 27 (func mode; shift mode alike)::

    figure                          run 27                     run 28
    router violations (last round)  34 (round 16)              0 (round 14)
    drc deck markers (101 windows)  4                          0
    own deck, short-edge gaps       7                          0
    lvs shorts / opens              6 / 0                      0 / 0
    routing check                   11 of 15 items fail (28)   0 violations, opens or shorts
    setup SS                        -218.8 ps, 170 ep.,        -181.2 ps, 30 ep.,
                                    TNS -6.13 ns               TNS -2.19 ns
    setup TT / FF                   +5.4 / +135.3 ps           +67.5 / +212.7 ps
    setup shift SS                  +29.8 ps                   +56.5 ps
    hold SS / TT / FF               +12.0 / +6.4 / +4.7 ps     +12.6 / +9.9 / +5.0 ps
    port skew SS / clock slew TT    42.5 / 42.7 ps             42.1 / 37.4 ps
    slew pins SS / TT / FF          1,138 / 769 / 758          909 / 624 / 587
    capacitance pins                1                          0
    IR drop, VDD / VSS              2.58%                      2.75% / 2.12%
    power (TT, workload)            120.1 mW                   120.3 mW

The worst setup path runs from ``gen_bank[2].lane.compare_valid`` to the
clock gate enable of entry 5 of hit FIFO 0
(``merge.g_hit_fifo[0].g_entry[5].u_entry_gate.gate/ENA``); the 30 failing
endpoints are such enables and ``merge.items_hits_q``. The worst slew pin
is ``fanout.lane_history0[240]`` D (1.154 ns at SS). The worst VDD drop
lies at (39.15, 69.93) um, beside the displacement macro
``gen_group[1].gen_offset[0]``.

On the final database the scan flush passes (30 chains, 16,025 flops) and
``scripts/check_targets.tcl`` passes (58.6% final utilization, 1.599:1,
SLVT 5.2%, 4,226 of 80,876 instances, 30 chains of 317 to 544 flops, no
pin off its edge); ``make views`` wrote the SS and FF views, and all 2,474
port delays name a reference pin.

``signoff run signoff/pme.toml --only drc --seed 3`` (-j 6) and ``--seed 4``
(-j 3), each with its own ``--out``, drew 101 windows each and passed (no
marker of the flow's deck). Read from the window files of the three runs,
the three draws hold 204 distinct windows of the die's 504; the other 300
windows have not been read by the deck. The own deck and the router's
check cover the whole die.

7 Not done
==========

- The kit-update ECO on this layout (run 29, ``runs/29_eco.rst``)
  stopped in its repair after the route and is not signed off. The last
  finished ECO is run 25 (``runs/25_eco.rst``).
- Setup at SS (-181.2 ps) and slew (909 pins at SS) stay open.
- The global route still overflows (228), mostly over and beside
  displacement macro ``gen_group[2].gen_offset[0]`` under bank 1; the
  floorplan there is unchanged.
- Two hold buffer room items of ``make check`` fail at placement
  (section 3).
