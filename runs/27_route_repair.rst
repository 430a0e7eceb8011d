======================================================================
Run 27: where the route lost the timing, and repair on the last route
======================================================================

Run 27 takes run 26's database as it left the post-route stage (RTL of
5f40977, stage scripts of d4959ee up to ``post_route.odb``) and adds the
stage ``flow/route_repair.tcl`` (stage scripts of 7df2f1b), which repairs
setup and hold on the extraction of the route that the GDS carries. The
route itself is run 26's: the stage changes no wire. All runs at 14
threads unless stated.

1 Where the timing was lost
===========================

Run 26's post-route stage repaired on the extraction of the route stage
(WNS -120.3 ps at the start, -88.3 ps in the repair's own estimate, hold
+5.0 ps) and then routed every net again, to round 16. To time the same
route after round 6, the stage was run again on run 26's ``route.odb`` with
``ROUTE_ROUNDS=6`` in a folder of its own (3,793 s, peak 24.6 GB). It
repeated run 26 exactly up to there: the same repair and the same
violation counts after every round (round 6 reports identical, 700
violations). On the stage's extraction of each database::

    figure                     after round 6     after round 16 (run 26)
    WNS at SS                  -333.2 ps         -334.6 ps
    TNS at SS                  -47.81 ns         -47.60 ns
    worst endpoint             gen_bank[1].lane.u_read_gate.gate/ENA (both)
    hold (flow's view)         -12.2 ps          -12.1 ps
    slew pins                  1,193             1,190

Between the two databases only 10 nets changed by more than 1 fF (at most
+2.6 fF). Against the route stage's route, which the repair had timed, the
nets of the worst paths had doubled by round 6: ``net21635`` (a BUFx3
driving ten loads on the worst path) 30.8 to 57.7 fF, ``_009219_`` 13.1 to
64.7 fF, and 10 other nets by 10 to 30 fF. Rounds 7 to 16 therefore cost
about 1.4 ps; the loss is in the reroute of every net from the guides
(rounds 0 to 6), where the nets that the repair changed went round, and no
repair came after it.

2 Repair on the last route
==========================

Three ways of repairing on the extraction of the post-route route
(``build/pme/post_route.spef``) were run on run 26's database.

Trial 1 (3739be0): the post-route stage's repair (electrical, setup, hold
with buffers and resizing), the new cells legalised with a free site on
each side, and only the changed nets and the nets of the 34 router
violations routed again. The repair read -79.2 ps in its own estimate
(hold +5.3 ps, 99 buffers, 39 cells sized up), 536 nets were unrouted,
one DRT-1231 stop (the SE pin of ``merge.g_hit_fifo[5].g_entry[4].entry[10]``)
was cured by unrouting that pin's net, and the router stayed at 4,761
violations from round 3 to round 10, on long changed nets shorted along
their whole length (up to 107 violations a net). Stopped.

Trial 2 (febc117): setup by threshold-voltage swaps alone (-260.1 ps in the
estimate), hold by 77 buffers, 154 nets to route again, none over 11.5 um
of half perimeter. The router stopped on DRT-1231 twice (round 0, then
round 2 of the second start, on the SI pin of
``merge.g_hit_fifo[2].g_entry[1].entry[12]``), and its third start stayed at
10,611 violations in round 9 (23,889 after round 0), on nets that the
repair had not touched. Stopped. The detailed router does not converge on
this routed database once nets are unrouted.

The stage that stands (7df2f1b) changes no wire. repair_timing's
``vt_swap`` move alone repairs setup; a hold repair then takes the cell
nearest each failing endpoint, or the flop that launches the path, to a
slower threshold voltage where its setup slack exceeds 80 ps, undoing a
swap that lowers the worst setup slack. Two faults were found on the way,
each on sign-off's slack check (``--only slack``):

- Left free, ``vt_swap`` took clock buffers of one branch of the tree to
  SLVT (``delaybuf_64_clk``, ``clkbuf_1_0_0_clk`` and others): hold at FF
  -50.4 ps on 697 endpoints. The clock tree, the clock gates and the hold
  buffers (which the move also turned from HB4xp67 into BUFx4) are now
  held out of it.
- With the global router's incremental state set up, which a master swap
  needs in OpenROAD, every swap took the wires off the nets of the swapped
  cell: 1,807 nets had no wire in the saved database, and sign-off timed it
  at setup -119.2 ps and hold -47.7 ps at FF on wires that were not there.
  The swaps are now written to a fresh copy of ``post_route.odb``, which
  the stage checks for nets without wires before it saves it.

``make route_repair final`` on run 26's ``post_route.odb`` (474 s for the
stage): 800 swaps for setup and 57 for hold (37, 17 and 3 in three rounds;
the fourth found no cell to change, with 16 endpoints under the 5 ps aim
in the flow's view, which adds 15 ps of hold margin to the registers and
SRAMs that ports feed). On the extraction of the saved database::

    figure                     start (run 26)    after the repair
    WNS at SS                  -334.6 ps         -218.8 ps
    TNS at SS                  -47.60 ns         -6.09 ns
    hold (flow's view)         -6.6 ps           -3.6 ps
    slew pins at SS            1,190             1,175

The same build at 5 threads in a folder of its own gave the same 857
swaps, and sign-off's slack check on it (``--only slack``, own ``--out``)
read the figures of section 3.

3 Sign-off
==========

``signoff run signoff/pme.toml --record`` (-j 10, beside the views, the
scan flush and a CI run, 2,334 s) on the final database and GDS: SIGNOFF
FAIL with 23 checks passing. slack failed only on its pending row for
hold, under which nothing failed any more ("remove the row"); routing,
drc, lvs and electrical are open, each miss on the pending list. With the
hold row removed and the setup row brought to run 27, ``--only slack``
reads OPEN (38 of 39 items, only setup at SS on its pending row). Against run 26 (func mode; shift mode alike)::

    figure                          run 26                     run 27
    setup SS                        -334.6 ps, 633 ep.,        -218.8 ps, 170 ep.,
                                    TNS -47.66 ns              TNS -6.13 ns
    setup TT / FF                   -59.1 ps (1 ep.) / +101.0  +5.4 / +135.3 ps
    setup shift SS                  +29.8 ps                   +29.8 ps
    hold SS / TT / FF               -4.4 / -1.9 / -6.5 ps      +12.0 / +6.4 / +4.7 ps
    port skew SS / clock slew TT    42.5 / 42.7 ps             42.5 / 42.7 ps
    slew pins SS / TT / FF          1,154 / 760 / 745          1,138 / 769 / 758
    capacitance pins                1                          1
    drc deck markers, own deck      4, 7                       4, 7 (the same places)
    lvs shorts                      6                          6
    routing items failing           11 of 15 (28)              11 of 15 (28)
    IR drop                         2.58%                      2.58%
    power (TT, workload)            120.1 mW                   120.1 mW

The worst setup path runs from ``gen_queue[1].queue.head[39]`` to the read
gate enable of bank 1's lane (``gen_bank[1].lane.u_read_gate.gate/ENA``).
The worst hold path at FF starts at ``scan_in[1]`` and ends on
``passthrough.rank1_data[0]``.

On the final views the scan flush passes (30 chains, 16,025 flops),
``scripts/check_targets.tcl`` passes (58.6% final utilization, 1.599:1,
SLVT 5.4%, 4,415 of 81,054 instances, 30 chains of 317 to 544 flops, no
pin off its edge) and ``make views`` wrote the SS and FF views.

4 Not done
==========

- The 34 router violations of run 26's route stay, and with them 4 deck
  markers on the windows read, 7 short-edge gaps, 6 lvs shorts and 28
  items in sign-off's routing check: the repair does not route, and the
  detailed router did not converge on the routed database with nets
  unrouted (section 2). Curing them needs a placement or supply change
  beside the via stack column at x = 71.58 um and a full run.
- Setup at SS is missed by 218.8 ps.
- The ECO (``flow/eco.tcl``, with the same repair since 552ac67 and its
  route to round 16) was not run on run 27's layout.

