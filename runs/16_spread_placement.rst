==================================================
16 Placement spread under the banks, chains ungated
==================================================

This run took the RTL of 7499ff6 (run 14's synthesis, floorplan, power grid
and scan swap, unchanged) with the stage scripts of ff6e950, at 14 threads
for every stage. It is the first run whose placement was chosen by the
density that the detailed router met, not by the trial route alone.

1 Why
=====

Run 14's detailed router left 23,361 violations after round 5. Binned in
10 um squares on its routed database, they sat where the cells were packed:
squares filled to 90% and more held 235 to 268 violations on average, those
under 40% fewer than 40, and six squares in the band under the banks and
the middle column held 1,000 to 1,700 each, with 35 to 67% of their cells
from the kit's small xp drives. Density is not the whole cause: two of the
ten worst squares, below bank 2 in the tag compare logic, were only 36%
and 54% full. The global placer's log showed why the rest were packed: the
fences hold 21,100 um2 of the core, and the placer keeps every other cell
out of all of them, so the 6,256 um2 of cells that belong to no fence had
9,643 um2 (65%) against a target density of 0.85 (the even spread plus 20
points). The hashers' fence alone (21% full) reached from the core's south
edge up to the bank row, and the four lookup fences were 5% full.

The place_global script also set cell padding with set_placement_padding,
which only the legalizer reads; global_placement takes its own -pad_left
and -pad_right. So runs 13 and 14 were never padded in global placement, and
their records were corrected.

2 Trials
========

On run 14's scan database, in a scratch folder, at 4 threads: global
placement, legalization with repair (for the two kept), and a trial global
route with the routing stage's layer adjustments. Density is counted in
10 um squares from cell widths, fences included.

======================================  =========  =========  =========
Trial                                   squares    trial      WNS after
                                        over 75%   overflow   repair
======================================  =========  =========  =========
run 14 (fences to the bank row, +0.20)  39         129        0
a: hashers' fence to the key macros'    30         65         0
   height, +0.20
b: as a, +0.10 (density 0.66)           4          37         -20.0 ps
d: as a, placer padded one site         --         --         --
   a side
e: as a, each queue fenced with its     --         --         --
   lookups (fences 40% full)
======================================  =========  =========  =========

Trial d grew the cells by 13% in timing-driven resizing, ran its
routability mode to the end without reaching its target (weighted
congestion 1.12) and stopped in the scratch script's own checks. Trial e
diverged after iteration 960 (wire length tenfold), as the same fences at
55% had in run 14's trial; so did e with the placer padded. Trial b's
routability mode reverted to an earlier snapshot, and its global placement
ended at WNS -686.6 ps, the worst path through an xp33 gate driving a long
wire (the +0.20 trials ended at 0); the repair at legalization brought it
to -20.0 ps on one crossing path for 133 um2 more cell area than a.

Run 16 takes trial b (``flow/place_global.tcl``, 494ed77). Its placement
repeats the trial exactly at 14 threads (TNS -304,537.25 ps before repair in
both).

3 Chain ends
============

Run 14 left six chains made only of flops behind clock gates, and the worst
port register at sign-off was the gated first flop of one of them. Such a
chain now borrows the nearest ungated clk flop from another chain that
keeps at least two, never that chain's own ends (``flow/scan_stitch.tcl``,
ff6e950). Here 20 ends were borrowed, 8.8 to 48.3 um from the chain end
they replace, and every one of the 30 chains starts and ends on an ungated
flop (317 to 541 flops).

4 Result
========

=================================  ==================  ==================
Figure                             Run 14              Run 16
=================================  ==================  ==================
global placement                   495 s               1,181 s
WNS after placement and repair     0                   -20.0 ps
instances after placement          78,975              79,945
WNS / hold after the tree          0 / +0.11 ps        0 / +3.4 ps
hold buffers in the tree           967                 2,636
cell area after the tree           26,327 um2          26,513 um2
global route overflow              287                 175
  M4 / M6 / M2                     119 / 97 / 62       74 / 63 / 30
wire length                        1,411,485 um        1,386,840 um
WNS / TNS before repair            -349.7 ps / -10.8   -195.2 ps / -28.2
                                   ns                  ns
WNS after setup repair             -31.7 ps (10 ep.)   -72.7 ps (181 ep.)
WNS / TNS at the end of the stage  -44.2 ps / -0.57    -155.3 ps / -14.2
                                   ns                  ns
hold at the end of the stage       -11.8 ps at FF      -35.8 ps at FF
global route stage                 4,208 s             6,012 s
=================================  ==================  ==================

The spread placement cut the global route overflow by 39% and the wire by
2%, and the first round of detailed routing reported fewer violations at
each of its progress marks (20,002 against 27,595 at 30%, 39,228 against
55,134 at 60%). Timing got worse. The tree needed 2.7 times the hold buffers, most of
them on the pass-through's first rank (``passthrough.rank1_data[*]/D``, up
to -72.0 ps before repair) and the bank address pins. After global routing
the setup repair stopped at -72.7 ps on 181 endpoints, and the hold repair
worked for about 40 minutes at -79.5 ps on
``gen_bank[3].bank.u_macro/addr_in[3]`` and ended with 4 buffers and
RSZ-0064 (unable to repair all hold checks within margin).

The worst path at the end of the stage is the core reset: the second
staging flop after the reset synchronizer (``core_reset_sync.staged_n[1]``)
drives the synchronous reset of every clk register through the test-mode
select and seven buffers: 878 ps from the flop's output to the gate in
front of ``gen_queue[5].queue.write_pointer[5]``, over a tree that the
wider spread of the cells made longer. The reset is synchronous and may be
staged: a copy of the staging flop per unit, kept apart in synthesis, would
cut the tree.
That RTL change was made in acd6212, with this report
(``global_route_paths.rpt`` of this run) as its reason; run 16 keeps the
single flop.

The stage driver first started the post-route stage as soon as global
routing had ended (its wait matched the line that reported the end of
global routing), so a second detailed route ran beside the first for 38
minutes, on 28 threads. Both were stopped, and the detailed route was
started again alone, at 14 threads, with ROUTE_ROUNDS=8.

The detailed route (``flow/droute.tcl``, ROUTE_ROUNDS=8) took about 22
minutes a round at 14 threads for its first three rounds, then 20.4 and
11.3 minutes for rounds 3 and 4 (round 3 partly at low priority beside CI).
That route was stopped in round 5 at the end of a session, and the stage
was run again from the global route database at 12 threads. It repeated
every round's count exactly and ended after round 8, in 10,258 s::

    round       0        1        2        3        4       5       6       7       8
    run 10      114,264  62,438   60,018   30,620   23,283
    run 14      110,207  60,182   59,184   32,719   26,453  23,361
    run 16      77,737   34,103   32,665   12,320   8,979   7,159   6,433   5,767   5,250

The 5,250 violations left are end-of-line keep-out (2,220), shorts
(1,528), metal spacing (522), end-of-line spacing (521) and cut spacing
(306), most on M2 (2,154), M4 (1,354) and M3 (1,075). Every one lies in
the band between the key macros and the banks (y 40 to 100 um). Binned in
20 um squares, the west pin square (x 0 to 20, y 40 to 60 um) holds 1,124
and the east part of the middle column (x 160 to 180, y 40 to 80 um)
1,811. The router left 1,236,476 um of wire and 1,342,719 vias, and
check_antennas found no violation.

The post-route stage (``flow/post_route.tcl``) read the route on its own
extraction, with the SPEF now read for each scene (1018014): WNS -258.8 ps
and TNS -78.4 ns at SS, hold -15.9 ps at FF, 4,684 slew and 2 capacitance
violations. The worst path is the core reset again, now 972 ps from the
staging flop to ``gen_queue[5].queue.write_pointer[13]``, launched 145 ps
late on the register block's clock branch::

    567.3 ^ core_reset_sync.staged_n[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    959.9 v place12031/Y (BUFx12f_ASAP7_75t_SL)            fanout 54
   1389.9 v load_slew16780/Y (BUFx8_ASAP7_75t_R)           fanout 42
   1615.4 ^ gen_queue[5].queue.write_pointer[13]$_SDFF_PN0_/D
   1422.1 ^ gen_queue[5].queue.write_pointer[13]$_SDFF_PN0_/CLK  (capture)
   -258.8   slack (VIOLATED)

Its repair_design then stopped with RSZ-3006 (failed to insert a buffer
before the loads of ``net16385``), the scan enable net of 95 of the
pass-through's ``out_data`` flops, which the stage had set dont_touch. The
stage no longer sets the ranks dont_touch (9be089f), and a
trial of its repair on this route (2 threads beside sign-off, stopped
before legalisation) inserted 570 buffers in 659 nets for slew,
brought setup from -195.2 ps to -86.4 ps (TNS -0.40 ns, 50 endpoints, the
worst the enable of ``gen_queue[0].queue.u_head_gate``) and hold to
+5.4 ps with 54 buffers, leaving 553 slew violations, all in its own
estimate; nothing of it was legalised or rerouted. The final views of run 16 were therefore written straight from
the detailed route (``make final_from_route``, 111 s; cell area
26,887 um2, 59%).

Sign-off ran whole on those views (1018014, drc on 96 of the 476
windows, 5,061 s at 12 parallel checks) and ended SIGNOFF FAIL, with
slack, clocks and record failed and routing, drc, lvs and electrical open;
the 22 other checks passed. Against run 14:

=================================  ==================  ==================
Sign-off figure                    Run 14              Run 16
=================================  ==================  ==================
setup, func, SS                    -174.1 ps           -258.8 ps
  endpoints / total                554 / 24.2 ns       1,435 / 90.3 ns
output setup, func, SS             met                 -36.7 ps (1)
hold, FF, both modes               -4.6 ps (4 ep.)     -15.9 ps (6 ep.)
setup, shift, SS                   -5.2 ps (1 ep.)     -17.6 ps (8 ep.)
slew pins over 0.32 ns at SS       1,395               4,655
capacitance pins over the limit    2                   2
IR drop VDD / VSS                  2.84% / 2.07%       1.98% / 2.06%
port skew at SS                    57.1 ps (1 reg.)    159.1 ps (863)
clock slew at TT                   85.7 ps (13)        38.5 ps (met)
routing rule violations / shorts   23,170 / 6,212      5,158 / 1,456
drc markers (96 windows)           1,487 (12 groups)   377 (8 groups)
lvs shorts                         624                 338
power at TT, workload                                  121.5 mW
=================================  ==================  ==================

The layout checks improved: routing and drc findings fell to about a
quarter of run 14's and lvs shorts to about half. Timing is worse. The setup miss and the output setup miss on
``s_axis_tready`` both start at the single reset staging flop, the path
that acd6212 removes. The port skew miss comes from the clock tree: the
pass-through data ranks in the edge columns (1,024 registers) are clocked
at 0.54 ns on average at SS against a port register mean of 0.488 ns, and the
worst, ``gen_bank[3].lane.compare_valid``, a chain end that drives a
``scan_out`` port, at 0.647 ns. Slack failed rather than stayed open
because output setup had no pending row, clocks because the clock slew row
no longer failed, and record because ``runs/signoff.csv`` holds run 06's
figures and this run was made without ``--record``.

The project's own checks passed on the same views: the scan flush (30
chains, 15,927 flops, 10 minutes in Icarus), ``scripts/check_targets.tcl``
(utilization 59.0%, SLVT 5.8% of 81,966 instances, 317 to 541 flops a
chain) and the four-state reset check.

``runs/16_final.png`` is the final stage's picture (``final.png``), scaled
to 60% with 64 colours by ImageMagick's ``convert``.

``runs/16_place.png`` is the placement stage's density picture
(``place.png``), scaled to 60% with 64 colours by ImageMagick's
``convert``.

5 Next
======

After round 1 the violations no longer gather in the middle column; they
run along the whole band between the key macros and the banks (y 40 to
80 um), most on M2 and M4. The band carries the 520-bit pass-through bus
from the west edge to the east edge, and the square at the west pins
(x 0 to 20, y 40 to 60 um) held 1,596 violations after round 1, on
``pt_in_data`` nets and the hold buffers that the tree stage put on them.
Moving the pass-through pins and ranks to the lower half of the south band
would let the bus cross over the key macros on M6 and leave the band to the
logic. The reset staging copies (section 4) are the other change this run
calls for; they are in run 17. The post-route repair has to complete
(9be089f), and the clock tree has to balance the pass-through ranks
against the other port registers.

