=====================================================
14 Run 13's placement taken through the detailed route
=====================================================

This run took the RTL of 7499ff6 (synthesized again: 67,300 cells) with the
stage scripts of 127385f and the global route settings of the commit that
records it, at 14 threads for every stage. Its machine was new, so every
stage ran from synthesis. The placement is run 13's: run 10's fences, every
cell padded by one site on each side in global placement and on its right in
legalization, and the SRAM grid halo of c3efab7.

1 Changes
=========

- Scan chains start and end on the ungated flop nearest each end
  (``flow/scan_stitch.tcl``). The first and last flops of a chain load
  ``scan_in`` and drive ``scan_out``, so sign-off counts them as port
  registers, and run 10's worst port register (63.1 ps from the mean
  against 50) was the gated last flop of chain 12. In this run 42 ends
  moved. Nine chains still have a gated end: chains 2, 4, 6, 14, 17 and 22
  hold no ungated flop at all (candidate queue entries, merge hit FIFOs and
  lane rows), and chains 7, 23 and 26 hold one, which now ends the chain.

- Long clock leaves are split (``flow/cts.tcl``). The tree builder gives a
  gated branch with few sinks a shallow H-tree: after the first tree of this
  run one leaf buffer of the queue 4 head register drove 11 flops spread over
  114 x 6 um. Each leaf net whose sinks span more than 40 um (width plus
  height) now gets one buffer per group of about 20 um. On the first tree,
  in a scratch session, with TT libraries and placement wire estimates:

  =====================================  ==============  ==============
  Flop clock pins at TT                  as built        leaves split
  =====================================  ==============  ==============
  worst slew                             76.6 ps         35.6 ps
  pins over 60 ps                        22              0
  nets split / buffers added             --              24 / 86
  =====================================  ==============  ==============

  Sign-off measured 160.5 ps on run 10's routed queue heads, about twice the
  estimate, so the routed figure is the one that counts.

- Global routing layer adjustments (``flow/route.tcl``). The trial route of
  this run's placement used 34% of M2, 39% of M4 and M6 and 6% of M7, and run
  10's detailed router left most of its violations on M2 to M4. A first
  global route with M2 derated by 45% and M3 by 35% (15% and 25% before)
  overflowed 1,593 after the tree (M4 738, M6 599, M2 222): the horizontal
  demand that M2 gave up went to M4 and M6, which bind. It was stopped, and
  the route was run again with M2 at 15% and M3 at 35%.

2 Result
========

=================================  ==================  ==================
Figure                             Run 10              Run 14
=================================  ==================  ==================
global placement                   about 60 min        495 s
trial route at placement           167 (fences only)   129
WNS / hold after the tree          0 / +0.4 ps         0 / +0.11 ps
hold buffers in the tree           1,296               967
cell area after the tree           26,315 um2          26,327 um2
global route overflow              245                 287
  M4 / M6 / M2                     95 / 76 / 56        119 / 97 / 62
wire length                        1,391,165 um        1,411,485 um
WNS / TNS before repair            -269.3 ps / -8.2 ns -349.7 ps / -10.8 ns
WNS after setup repair             +0.04 ps            -31.7 ps (10 ep.)
WNS / TNS at the end of the stage  -37.2 ps / -0.23 ns -44.2 ps / -0.57 ns
hold at the end of the stage       -2.0 ps             -11.8 ps at FF
global route stage                 --                  4,208 s
=================================  ==================  ==================

The setup repair after global routing ended at -31.7 ps on 10 endpoints,
the worst the enable of ``gen_queue[4].queue.u_head_gate``; at the end of the
stage the worst was the enable of ``merge.u_back_gate`` (-44.2 ps). Such a
clock gate enable is launched by flops behind another gate, which the tree
clocks about 175 ps after the gate's own clock pin (``merge.front_beat[73]``
at 473.9 ps against 298.7 ps for ``merge.u_back_gate`` in a placement
estimate), through ten levels of logic. The hold repair worked 833
endpoints and stalled for about 15 minutes at -47.6 ps on
``gen_bank[1].bank.u_macro/addr_in[4]`` before it cleared it and the rest
with 452 buffers. Once the repaired nets were routed again, hold at FF
stood at -11.8 ps on ``fanout.lane_history1[270]`` (estimates on global-route
parasitics, not signed off).

The detailed route (``flow/droute.tcl``, rounds 0 to 5 with ROUTE_ROUNDS=5)
took 20 to 31 minutes a round at 14 threads. Cell padding changed the first
rounds little against run 10::

    round       0        1        2        3        4        5
    run 10      114,264  62,438   60,018   30,620   23,283   19,794
    run 14      110,207  60,182   59,184   32,719   26,453   23,361

Round 0's largest classes were again end-of-line keep-out and shorts on M2
to M4, and so were round 5's::

    Viol/Layer          M2     M3     M4
    Short, round 0   11441   3892   5550
    eolKeepOut       22711   7179  13005
    Short, round 5    3261   1248   1663
    eolKeepOut        3881   1879   3652

The stage took 9,385 s, with 1,252,104 um of wire after round 5.

The final views were written straight from the detailed route
(``make final_from_route``, 66ffb23), since the post-route repair could not
finish before these records were due. The post-route stage
(``flow/post_route.tcl``) was started beside sign-off at low priority with
ROUTE_ROUNDS=1. On its own extraction of the route it read WNS -174.1 ps
(TNS -24.2 ns) at SS, hold -6.3 ps at FF, and 1,395 slew and 2 capacitance
violations. Its repair then added 250 buffers for slew, resized 1,199 cells
and added 13 buffers for setup (WNS -29.9 ps on 32 endpoints in its own
estimate, the worst the enable of ``merge.u_eop_read_pointer_gate``), and 63
hold buffers (+5.2 ps against a 5 ps margin). Legalization moved only the
new and resized cells (78,252 locked), and 3,248 nets lost their wires for
rerouting. The detailed route of those nets was running when these records
were written, and the stage was stopped there, so it has not completed on
any layout and its estimates are not signed off.

Sign-off ran the power, ir, corners, parasitics, slack, clocks and
electrical checks (``--only``) on those views and ended SIGNOFF FAIL (ir failed only on its pending row, now removed;
clocks open on its pending rows).
Against run 10:

=================================  ==================  ==================
Sign-off figure                    Run 10              Run 14
=================================  ==================  ==================
setup, func, SS                    -144.7 ps           -174.1 ps
  endpoints / total                398 / 13.6 ns       554 / 24.2 ns
hold, FF, both modes               +0.16 ps            -4.6 ps (4 ep.)
setup, shift, SS                   +89.1 ps            -5.2 ps (1 ep.)
slew pins over 0.32 ns at SS       1,425               1,395
capacitance pins over the limit    0                   2 (3 at FF)
IR drop VSS / VDD                  3.80% / met         2.07% / 2.84%
port skew at SS                    63.1 ps (4 regs)    57.1 ps (1 reg)
clock slew at TT                   160.5 ps (47)       85.7 ps (13)
=================================  ==================  ==================

The worst setup path runs from ``gen_queue[0].queue.count[2]`` to
``gen_queue[0].queue.head[37]``; the hold misses run from
``ingress.history[361]`` to ``fanout.lane_history1[361]``, the east lanes'
history copy; the capacitance misses are ``_111920_/Y`` (33.74 fF against
23.04) and ``_074172_/Y``. Both rails now meet the 3% IR drop limit, so the
SRAM grid halo of c3efab7 cured run 10's VSS miss, and the pending row for
it is removed. Power, corners and parasitics passed.
Port skew fell to 57.1 ps on one of 1,146 port registers,
``gen_bank[0].lane.odd_match[27]``, the first flop of chain 6, one of the
chains that hold no ungated flop. Clock slew at TT fell to 85.7 ps on 13
flops of the queue 4 head register, against 35.6 ps estimated after the
split: the routed leaves are still slower than the estimate.

Sign-off's routing, drc and lvs checks then ran on the same GDS
(``--only routing,drc,lvs``, beside run 16, drc on 96 of the 476 windows
drawn by the tool) and all three stayed open:

=================================  ==========================================
Check                              Run 14
=================================  ==========================================
routing                            23,170 rule violations in 36 rule items
                                   (end-of-line keep-out 10,311, shorts on
                                   M2 to M7 6,610, cut spacing 1,674) and
                                   6,212 shorts; 0 of 80,399 nets open, no
                                   signal above M7
drc (96 of 476 windows)            1,487 markers in 12 rule groups (M4
                                   horizontal spacing 712, M4 bends 226,
                                   M4 vertical spacing 146, M5 142, V4 136)
lvs                                624 shorts traced in the GDS
=================================  ==========================================

They took 1,643 s, 1,734 s and 512 s. As expected from a route stopped with
23,361 violations, none of them can pass before the detailed route
converges.

``runs/14_final.png`` is the final stage's picture (``final.png``), scaled
to 60% with 64 colours by ImageMagick's ``convert``.

3 Next
======

Cell padding did not ease the detailed route: its first rounds left about
as many violations as run 10's, in the same classes. (Correction from the
run 16 trials: only the legalizer's padding took effect; global placement was
not padded, see run 13's record.) The router's trouble is
the routing demand in the band above the key macros and the middle column,
not the spacing of cell pins. The lookup fences still hold a seventh of the
free core nearly empty (5% full), and every other cell is kept out of them;
queues placed inside them made global placement diverge at 55% fill with the
padding (a trial on this run's scan database). The next floorplan step is to
give that band more room, with the lookup fences cut back where the queues'
wires need not cross the key macros.
