==========================================
Run 18: post-route repair and tree balance
==========================================

Run 18 rebuilt run 17's design (RTL of acd6212, stage scripts of e18b8cc)
from synthesis on a new machine, at 14 threads through every stage. It is
the first run whose post-route repair completed. Two flow faults were
fixed for it: extraction in the same session as the incremental route
(3305b2f), and the late ungated register tree (43bfd9e).

1 Synthesis to global route
===========================

Synthesis, placement and the clock tree gave run 17's figures (placement
WNS -67.0 ps, 26,527 um2 after the tree). The global route differed, since
run 17 was routed at 3 threads::

    figure                              run 17              run 18
    global route overflow               188                 179
      M6 / M4 / M2                      88 / 59 / 32        74 / 63 / 30
    wire length                         1,381,805 um        1,386,937 um
    WNS after setup repair              -62.7 ps            -49.8 ps
    hold buffers after global route     513                 504
    WNS / TNS at the end of the stage   -68.3 ps / -1.30 ns -170.2 ps / -3.25 ns
    hold at the end of the stage        -3.7 ps             -4.2 ps
    global route stage                  7,652 s (3 thr.)    3,225 s (14 thr.)

The worst path at the end of the stage runs from
``gen_queue[2].queue.head[18]`` through a BUFx3 that drives 76.7 fF on 14
loads (230 ps of slew) into an INVxp33 of 446 ps, to
``watermark_unit.oldest_pending_tag[3]`` (-170.2 ps). Setup repair had
ended at -49.8 ps, so the path arose in the hold repair, the legalization
or the incremental global route after it. Which of them made it was not
traced.

2 Detailed route
================

ROUTE_ROUNDS was 6, since the post-route stage's incremental route goes on
from the violations left. Each round took about ten minutes at 14 threads::

    round     0       1       2       3       4      5      6
    run 17    74,224  31,328  29,877  11,537  8,120  7,023  6,025
    run 18    74,288  30,589  30,961  11,951  8,482  7,067  6,380

The stage took 3,282 s (peak 20.0 GB), against 13,456 s for run 17's ten
rounds at 12 threads beside other runs.

3 Port registers on the routed tree
===================================

On the extracted wires of the route, the 1,143 port registers of clk were
clocked 49.2 ps after the mean of all 15,649 registers at SS (30.7 ps at
FF), against 6.6 ps (9.1 ps) estimated after the tree, and 556 of them lay
more than 50 ps from that mean. The port budgets count from this mean, and
sign-off holds each port register within 50 ps of it. By unit, at SS::

    registers                        count   from the mean (ps)   over 50 ps
    passthrough.out_data (east)      512     +54.5 to +104.5      512
    passthrough.out_side (east)      8       +76.2 to +104.7      8
    passthrough.rank1_data (west)    512     +23.7 to +65.6       17
    gen_bank lanes (chain ends)      9       +52.4 to +119.1      9
    core reset copies                12      +14.1 to +72.9       6
    lookups (chain ends)             6       +22.9 to +72.5       4

Nearly all of them (1,092) hang on the tree's subtree of ungated
registers, which the tree builder puts behind a chain of six delay buffers
at the root (26.3 ps each at SS) to balance it against the 13,942 registers
behind clock gates. A scratch session on the routed database removed two
of them: the port registers' mean came to +2.7 ps (+1.9 ps at FF), but the
worst register stayed 70.2 ps away, since the east rank is clocked about
35 ps after the west one and each rank spreads over 40 to 50 ps.

The routed register tree shows where the time goes. Its upper levels
carry two to three times the load that the tree stage estimated (clock
wires as M5), most of all on the branch to the east rank::

    net driver                  estimate after the tree    route
    clkbuf_0_clk_regs           14.2 fF   30.3 ps          27.0 fF   32.0 ps
    clkbuf_1_1_0_clk_regs       7.7 fF    38.7 ps          24.2 fF   68.5 ps
    clkbuf_2_2_0_clk_regs       9.3 fF    32.7 ps          10.4 fF   71.4 ps
    clkbuf_1_0_0_clk_regs       12.1 fF   34.7 ps          19.0 fF   41.2 ps
    clkbuf_2_0_0_clk_regs       10.4 fF   41.3 ps          11.7 fF   57.4 ps

(loads and delays at SS to ``passthrough.out_data[100]`` in the east rank
and ``passthrough.rank1_data[100]`` in the west rank). Routed on M4 to M7
beside the busy M4 and M6 signal tracks, these trunks are longer and more
coupled than the estimate. Estimating the clock wires closer to the route,
or keeping the trunks on the nearly empty M7 (8.5% used after global
routing), are the candidates for the next tree.

The post-route stage made that removal first (43bfd9e). It stopped with
``[ERROR GRT-0703] No segment was found in the routing that connects to
the pin position`` at the first incremental global route, on the net that
the removal had merged. The stage was run again with the removal taken out
(21afcd5), and the balance moved to the clock tree stage (074072f), where
the chain is shortened until the estimate leaves room for the 43 ps that
routing added here. On run 18's tree that removes two buffers and puts the
estimated port mean at -26.6 ps (worst register 59.3 ps), in a scratch run
of the stage; no route has been made with it.

4 Post-route repair
===================

The post-route stage extracts the routed wires in a session of its own
(3305b2f). In run 17 the extraction ran in the stage's own session, where
it rewrote every routed wire and dropped the router's patches, and the
incremental detailed route counted 2,016,908 violations in its first round.
On a routed design of eight gcd units the same steps gave 64,961 violations
and a crash with extraction in the session, and 0 violations without it.

On the extracted wires of run 18's route the stage read::

    WNS -240.76 ps at SS  gen_bank[3].lane.even_match[54]
    TNS -27.97 ns
    hold -16.01 ps        passthrough.rank1_data[262] (scan input)
    slew violations 4,330, capacitance violations 5

The worst path is run 17's: ``gen_bank[3].lane.read_borrow[0]`` through a
BUFx10 and a BUFx8 with 154 and 164 loads into an OAI21xp33 of 332 ps,
whose output net is long. repair_design inserted 608 buffers and resized
52 cells, setup repair resized 1,901 cells (1,772 of them by Vt) and added
6 buffers and 10 clones, and ended at -26.0 ps on 24 endpoints (TNS
-69.1 ps), the worst a clock gate enable in bank 0's lane. Hold repair
added 21 buffers and ended at +5.1 ps. Legalization moved 2,481 cells (at
most 19.6 um), and 5,455 nets were unrouted for the incremental route.
That repair left 66 RSZ-0075 warnings (makeBufferedNet failed) on register
outputs in the merge and watermark units.

The incremental detailed route counted 62,298 violations after its first
round and 11,729 after the second, and stopped in the third with::

    [ERROR DRT-1231] Pin fanout.lane_history0\[70\]$_DFF_P_/SI does not have access point

That scan input belongs to a net that the change had not touched. The
stage now unroutes every signal net after the repair and keeps the guides,
so the router routes the whole design again (b64d99e).

The third attempt made the same repair and then routed all 83,319 signal
nets again from their guides. It converged further than the first route
and took 3,963 s in all::

    round     0       1       2       3      4      5      6
    route     74,288  30,589  30,961  11,951 8,482  7,067  6,380
    reroute   71,118  21,069  19,101  4,276  2,487  1,897  1,683

Wire length grew from 1,204,389 um to 1,252,248 um. Timing on the
extraction of the new route was far worse than the repair's estimate::

    WNS -909.03 ps at SS  gen_bank[0].lane.read_entry[0]
    TNS -255.3 ns
    hold +6.55 ps
    slew violations 2,014, capacitance violations 224

The worst path passes through ``wire24916``, an HB1xp67 that repair_design
inserted, which now drives 79.6 fF with 1,939 ps of slew. The repair ran on
the SPEF of the route, and every net that it created or changed had no
parasitics (``[WARNING EST-0027] no estimated parasitics. Using wire load
models.``), so it judged new buffers and their wires as nearly free. The
global route stage's repair had already used 811 HB1xp67 as wire buffers,
on estimated wires.

5 Sign-off
==========

``signoff run signoff/pme.toml -j 14 --record`` ran whole (both modes) on
the final views of the post-route stage in about 1,620 s. SIGNOFF FAIL: 22
checks pass; slack and record fail; routing, drc, lvs, clocks and
electrical are open. Record failed only because it names two pending rows
that no longer fail (hold and record); the run wrote its 20 figures to
``runs/signoff.csv``. Against run 17's views straight from the detailed
route::

    figure                  run 17                    run 18
    setup func SS           -243.3 ps, 824 ep.        -909.0 ps, 1,531 ep.
    setup func TT / FF      met / met                 -495.9 / -315.5 ps
    setup shift SS          -97.8 ps, 163 ep.         -34.7 ps, 8 ep.
    output setup            met                       -3.6 ps (scan_out[27])
    hold FF / TT / SS       -8.3 / -2.0 ps / met      +5.4 / +12.5 / +20.2 ps
    port skew SS / FF       112.2 / 73.8 ps           120.4 / 76.2 ps
    clock slew TT           50.4 ps                   52.0 ps
    slew pins over SS       4,138                     1,988
    capacitance pins SS     3                         220
    drc markers             233 (101 windows)         116 (101 windows)
    lvs shorts              222 (one VDD to VSS)      99 (one VDD to VSS)
    IR drop                 2.14%                     2.14%
    power TT                121.0 mW                  121.2 mW
    wire length             1.208e6 um                1.252e6 um

The project's own checks on these views pass: scan flush (30 chains,
15,964 flops), ``scripts/check_targets.tcl`` (utilization 52.0% at the
start and 58.9% final, 272.05 x 170.10 um, no pin off its edge, SLVT 7.5%
of 82,395 instances, 30 chains of 317 to 541 flops) and the four-state
reset check.

A scratch session that set a placement estimate before reading the SPEF,
so that the repair's new nets would get parasitics, stopped at ``global_route
-start_incremental`` with ``[ERROR EST-0104] inconsistent parasitics
state``.

6 Next
======

Give the post-route repair parasitics for the nets it creates, or keep it
from buffering long wires with HB1xp67, and judge it on a reroute before
sign-off. Route the register tree's trunks so that the routed latency
matches the estimate, and make a route with the balance of 074072f. The
RTL of 8f132e8 (R18) needs a new run from synthesis.
