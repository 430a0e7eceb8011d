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
threads and low priority beside run 16's sign-off (ROUTE_ROUNDS=10). Its
first rounds left slightly fewer violations than run 16's::

    round       0        1
    run 16      77,737   34,103
    run 17      74,224   31,328

It had not ended when these records were written, so no later round,
extraction or sign-off figure of this run exists yet.

4 Next
======

Route run 17 to the end, run the post-route repair (with 9be089f) and sign
it off. Its setup misses at global route sit on clock-gate enable paths
(credit counts and queue heads into the gates of the queue heads and lane
reads). If the detailed route and its repair leave them, they are the next
candidates for an RTL change.
