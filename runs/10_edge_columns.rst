==================================
10 Edge columns kept for the ranks
==================================

This run took the RTL of 7499ff6 with the stage scripts of 75e6d50 up to
global routing. Its detailed route ran seven rounds (da43b7b), and its
final views and GDS were written straight from that route (5318063, on this
run's branch). Sign-off then ran without routing, drc and lvs.

1 Cause
=======

In run 09 the candidate queues spread into the columns at the west and east
edges, where the pass-through bus enters and leaves, and global routing
overflowed there (``runs/09_lookups_fenced.rst``). Two placer traits stood
in the way of a fence for the ranks.

- The placer keeps every cell that is not a member out of a fence, even an
  inclusive one. The queues never entered the lookup fences for that reason,
  and the full-band lookup fences left too little room elsewhere once the
  ranks were fenced too (DPL-0036 on 59 cells of the merge).
- It charges every placement blockage to every fence as fixed area,
  wherever the blockage lies. Run 09's half-density bands beside the macro
  pins (1,584 um2 blocked) appeared in every fence as "Fixed instances
  area: 1610.332 um^2", so a fence smaller than that failed (GPL-0301) or
  diverged (GPL-0305). Hard blockages were charged the same way (802.7 um2
  for half-width bands).

2 Fix
=====

- Each pass-through rank is fenced alone (exclusive) in its edge column.
- The half-density bands are gone except beside the pins of banks 1 and 2,
  where the floorplan check found too little hold-buffer room without them
  (46.6 um2 at bank 1 for 77.6 needed). The lane fences stop 3 um short of
  every bank's pins instead.
- The lookup fences end at the top of the key macros.

The floorplan check and the early sign-off pass on this placement. A trial
global route of the same placement with full-band lookup fences overflowed
167, against 638 for run 09's placement.

3 Result
========

The ranks took their columns, and the queues gathered between the lookup
channels and the lanes (median x of queues 0, 2, 4 and 6 at 56 to 67 um).
The tree met timing in the flow's estimate, and global routing, with the
same settings as run 09, overflowed 245 against 4,129.

=================================  ===============  ===============
Figure                             Run 09           Run 10
=================================  ===============  ===============
WNS / hold after the tree          -81.5 / +0.6 ps  0 / +0.4 ps
hold buffers in the tree           933              1,296
cell area after the tree           26,291 um2       26,315 um2
global route overflow              4,129            245
  M4 / M6 / M2                     1,225 / 945 /    95 / 76 / 56
                                   906
WNS before repair                  -858.0 ps        -269.3 ps
TNS before repair                  -21.0 ns         -8.2 ns
WNS after setup repair             -280.5 ps        +0.04 ps
WNS / TNS at the end of the stage  -409.1 ps /      -37.2 ps /
                                   -12.3 ns         -0.23 ns
hold at the end of the stage       -86.0 ps         -2.0 ps
overflow after repair              6,760            320
=================================  ===============  ===============

Setup repair after global routing ended with no endpoint left, and the
stage ended at -37.2 ps once the repaired nets were routed again (estimates
on global-route parasitics, not signed off). The hold repair with 10 ps in
hand spent about 25 minutes on one endpoint, a scan input of
``ingress.history[102]``, at -47.6 ps against the margin, then cleared it
and the rest::

    820 |  5 | 199 | 0 | +0.3% | -47.607 | -128.340 | ingress.history[102]$_DFF_P_/SI
    final |  5 | 219 | 0 | +0.3% |  10.001 |    0.000 | gen_queue[7]...entry[11]$_DFF_P_/SI

The overflow after repair is the sum of the last incremental route's
congestion report.

The detailed route (``flow/droute.tcl``) was first run for up to 30 rounds
at 14 threads (4910a50). Its rounds took 12 to 15 minutes each and slowed
in their gain::

    round       0        1        2        3        4        5
    violations  114,264  62,438   60,018   30,620   23,283   19,794

It was stopped in round 6, since at that pace 30 rounds would have taken
about six hours more. Most of what round 5 left lay in the upper half of the south band
and in the middle column between banks 1 and 2, where run 10's placement is
densest (``runs/11_lookup_strips.rst``). Round 0's largest classes were
end-of-line keep-out and shorts on M2 to M4::

    Viol/Layer     M2     M3     M4
    Short       12555   5265   5042
    eolKeepOut  23767   9042  12549

The route was then run again at 8 threads with ROUTE_ROUNDS=6 (da43b7b on
this run's branch). Its rounds gave the same counts, and round 6 ended at
18,268 violations, 2,943 of them end-of-line keep-out on M2.

Sign-off on that layout (``--only`` placement, macros, grid, power, ir,
corners, parasitics, slack, clocks, electrical, sdc, constrained and
exceptions) ended SIGNOFF FAIL. Against run 09:

=================================  ==================  ==================
Sign-off figure                    Run 09              Run 10
=================================  ==================  ==================
setup, func, SS                    -781.6 ps           -144.7 ps
  endpoints / total                1,332 / 83.4 ns     398 / 13.6 ns
hold, FF                           -42.4 ps            +0.16 ps
setup, shift, SS                   -40.4 ps            +89.1 ps
output setup, func, SS             -199.7 ps           met
slew pins over 0.32 ns at SS       1,930               1,425
capacitance pins over the limit    3                   0
IR drop VSS / VDD                  7.38% / 2.03%       3.80% / met
port skew at SS                    88.3 ps (72 regs)   63.1 ps (4 regs)
clock slew at TT                   127.3 ps (148)      160.5 ps (47)
=================================  ==================  ==================

The worst setup path runs from ``gen_queue[4].queue.head[18]`` to
``watermark_unit.oldest_pending_tag[2]``. The VSS drop is the same rail as
run 09's, at its other end: (269.5, 82.08), under bank 3. The worst port
register, ``fanout.key_copies[68]``, is the last flop of scan chain 12,
which drives ``scan_out[12]``. Placement, macros, grid, parasitics, corners,
power, sdc, constrained and exceptions passed.


4 Next
======

The placement is too dense above the key macros for the detailed router.
Scan chains should end on flops near the mean clock arrival, and the
queue heads' clock slew needs a look at their gated branches.
Runs 11 and 12 opened the lower channels to the other logic, and run 13
pads every cell instead. The VSS drop of run 09 at the west end of the row
under bank 0 was traced to a rail with no via to M5 (c3efab7).
