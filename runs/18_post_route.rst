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

5 Sign-off
==========

6 Next
======
