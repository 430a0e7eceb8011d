================================================================
Run 19: frozen RTL with R18, tree balance and repair estimates
================================================================

Run 19 is the first layout of the RTL of 8f132e8 (R18: the core register
block takes no request while in reset). It was built from synthesis at 14
threads with the stage scripts of 2617017: the clock tree stage shortens
the delay chain in front of the ungated register tree (074072f), the
post-route repair estimates its new nets from their placement under the
extraction (2617017), and the routing rounds are set in the scripts
(detailed route 0 to 4, post-route reroute 0 to 6).

1 Synthesis to global route
===========================

::

    figure                              run 18              run 19
    synthesized cells                   67,514              66,440
    placement WNS / TNS                 -67.0 ps / -        -58.7 ps / -3.71 ns
    cell area after the tree            26,527 um2          26,412 um2
    global route overflow               179                 170
      M6 / M4 / M2                      74 / 63 / 30        78 / 55 / 27
    wire length                         1,386,937 um        1,336,563 um
    WNS after global route (estimate)   -533.5 ps           -277.3 ps
    WNS after setup repair              -49.8 ps            -30.9 ps
    WNS / TNS at the end of the stage   -170.2 ps / -3.25 ns -63.8 ps / -0.49 ns
    hold at the end of the stage        -4.2 ps             +8.5 ps
    global route stage                  3,225 s             3,624 s

The worst path at the end of the stage is the clock gate enable of bank
0's read (``gen_bank[0].lane.u_read_gate.gate/ENA``, -63.8 ps).

2 Clock tree balance
====================

The tree stage found 1,707 of the 15,649 clk registers behind a chain of
seven delay buffers of 25.3 ps and removed three of them, so that the port
registers' estimated mean went from +21.4 ps to -30.6 ps from the mean of
all registers at SS (allowance 43 ps for routing). On the extracted wires
of the detailed route (``flow/clock_balance.tcl``, and a scratch count by
unit from the same SPEF), the 1,145 port registers of clk sat +15.3 ps
from the mean at SS (+8.8 ps at FF), and 10 lay more than 50 ps from it
(run 18: +49.2 ps, 556 over), the worst ``ingress.last0`` at +74.5 ps::

    registers                        count   from the mean (ps)   over 50 ps
    ingress.last0, data0             17      +46.9 to +74.5       8
    core reset copies                14      -19.0 to +64.7       2
    passthrough.rank1_data (west)    512     +1.7 to +37.6        0
    passthrough.out_data (east)      512     +8.2 to +30.1        0
    merge.m_axis_tdata               32      -32.6 to -30.0       0

3 Detailed route and post-route repair
======================================

::

    round                  0       1       2       3       4
    run 18 route           74,288  30,589  30,961  11,951  8,482
    run 19 route           72,039  28,824  28,561  10,764  7,542

The route stage took 2,339 s for five rounds. Binned in 20 um squares,
4,590 of the 7,542 violations lie in four squares: 1,947 and 845 west of
the group 3 offset 1 displacement macro (x 160 to 180 um, y 40 to 80 um),
where the merge's age matrix (``merge.not_after``, 644 register links in a
12 x 18 um window of run 18) and hit FIFO pointers sit at about 53% cell
density, and 1,675 and 319 at the top of the lookup channel of groups 2
and 3 offset 0 (x 80 to 100 um, y 40 to 80 um), where the candidate
queues' entries (20,710 register links in run 18's window) sit at 85 to
100%. M2 holds 2,921 of them, M4 2,055 and M3 1,540.

On the extraction of that route the post-route stage started at WNS
-323.1 ps (TNS -29.9 ns), hold +4.8 ps and 4,825 slew pins. With the
placement estimate under the extraction, repair_design inserted 543
buffers on 576 nets and resized 64 cells, setup repair ended at +10.6 ps
in its own estimate (416 cells resized, 11 buffers) and hold repair at
+5.1 ps (4 buffers). 2,451 nets changed; the stage then unrouted every
signal net and routed it again from the guides.

The reroute took seven rounds::

    round                  0       1       2       3      4      5      6
    run 18 reroute         71,118  21,069  19,101  4,276  2,487  1,897  1,683
    run 19 reroute         67,299  18,167  16,106  3,057  1,670  1,021  799

and the stage took 3,895 s in all. On its own extraction after the
reroute the stage read WNS -471.7 ps (TNS -30.9 ns), hold +5.7 ps and
1,537 slew pins, against +10.6 ps in its estimate before the reroute.

4 Why the reroute lost the repair
=================================

The worst path after the reroute runs from
``gen_queue[2].queue.head_valid`` through ``place11315`` and the BUFx10
``wire16769`` to the clock gate enable of bank 1's read. Its two long nets
carried 36.1 and 34.6 fF on the route's extraction, with 72.6 and 58.3 ps
of wire delay, and 59.2 and 66.0 fF, with 173.5 and 240.3 ps, after the
reroute. Wire lengths read from the two databases: the net of
``wire16769`` went from 97.3 to 277.6 um, 73 nets grew by more than
20 um (41 by more than 50 um), and the whole route from 1,175,057 to
1,226,101 um with the 543 new buffers' nets.

A scratch session on run 19's route and extraction repeated the repair
(same settings, one thread) and wrote the guides after the incremental
global route: the net of ``wire16769`` had guides 2.3 times as long as in
the global route stage's guides, and 104 nets had guides longer by more
than 50 um. The detours therefore come from the incremental global route
of the changed nets (``global_route -end_incremental -allow_congestion``),
before the detailed router. Estimated on those global routes, that
session read WNS -199.4 ps and hold -42.3 ps.

A second scratch session made the same repair and then, in place of the
incremental global route, unrouted every net and ran a full global route
with the global route stage's layer adjustments (10 congestion rounds):
overflow 201, and on its estimate WNS -69.0 ps (TNS -2.79 ns), hold
-9.3 ps and 388 slew pins. The net of ``wire16769`` then had guides 0.83
times as long as in the global route stage. Detours were spread over more
nets (757 with guides longer by more than 50 um) but none as long as in
the incremental route. Neither session went on to a detailed route. The
next change is judged on these trials: a full global route after the
repair, or a detailed route of the changed nets alone on their old
neighbours' wires, which needs a cure for DRT-1231 (run 18).

5 Sign-off on the post-route views
==================================

``signoff run signoff/pme.toml -j 14 --record`` on the final views:
SIGNOFF FAIL, 22 checks pass; slack fails, routing, drc, lvs, clocks and
electrical stay open::

    figure                              run 18              run 19
    setup func SS / TT / FF             -909.0 / -495.9 / -315.5 ps   -471.7 / -196.4 / -50.8 ps
    setup endpoints missing at SS       1,531 (255.4 ns)    397 (29.95 ns)
    setup shift SS                      -34.7 ps (8)        -124.7 ps (3)
    output setup                        -3.6 ps (1)         met
    hold FF / TT / SS                   +5.4 / +12.5 / +20.2 ps   +5.7 / +12.9 / +17.5 ps
    port skew SS / TT / FF              120.4 / 93.0 / 76.2 ps    73.9 / 51.0 / met
    port registers over 50 ps at SS     556 of 1,143        10 of 1,145
    clock slew at TT                    52.0 ps             34.6 ps
    slew pins over at SS                1,988               1,492
    capacitance pins over at SS         220                 3
    drc deck markers                    116 (10 groups)     72 (8 groups), 96 windows
    lvs shorts                          99 (one VDD-VSS)    93 (none VDD-VSS)
    routing rule items failing          29 of 33            25 of 29 (774 violations)
    IR drop, worst rail                 2.14%               2.04%
    power at TT, workload               121.2 mW            120.7 mW
    wire length                         1,252,248 um        1,224,630 um

The worst shift-mode path is the pclk to clk crossing
``apb.request_word[3]`` to ``regs.response_low[22]`` (-124.7 ps against
its 1.0 ns bound), through an A2O1A1Ixp33 driving 14.5 fF with 452.8 ps of
slew. The post-route stage's own report on its final extraction, under
the func constraints, reads the same path at -124.7 ps; on the route's
extraction it was not among the ten worst of its path group (worst
-55.3 ps).

The own checks pass on the final views: ``scripts/check_targets.tcl``
(utilization 52.0% at the start and 59.1% final, 271.78 x 169.83 um, no
pin off its edge, SLVT 4,848 of 80,791 instances or 6.0%, 30 chains of 317
to 542 flops with all 15,964 scan flops chained), the scan flush (30
chains, 15,964 flops) and the four-state reset check on the synthesized
netlist (control outputs known 797 clk cycles after release).
