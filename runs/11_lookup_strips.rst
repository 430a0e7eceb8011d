==========================================
11 Lookup fences cut to strips at the pins
==========================================

This run took the RTL of 7499ff6 with the stage scripts of f193cf9, at 7
threads. It was stopped in the hold repair after global routing, once its
global route had shown the cause of its overflow.

1 Cause
=======

Run 10's detailed router stalled. At 14 threads its rounds left these
violation counts, each round taking 12 to 15 minutes::

    round       0        1        2        3        4        5
    violations  114,264  62,438   60,018   30,620   23,283   19,794

Most of what was left after round 5 lay in the upper half of the south band,
in three areas of 20 x 20 to 20 x 40 um (3,955, 2,470 + 2,305 and 1,979 + 1,282
violations), and in the middle column between banks 1 and 2. The placement
density map of run 10 shows those areas packed, while the lower half of every
key macro channel stood nearly empty. The fences that run 10 gave the lookups
covered whole channels, and the placer keeps every other cell out of a fence:

    fence lookups_0: 124 registers, 249 cells, 53 um2, 5% of 25.7 x 45.2 um
    fence hashers: 608 registers, 4978 cells, 793 um2, 21% of 45.9 x 81.0 um

The four lookup fences held 4,436 um2 empty, about a seventh of the core
left free by the macros.

2 Fix
=====

The two lookups of a channel now share one fence of two strips, each 6 um
wide beside a key macro's pins and as high as the macro. A first try with one
4 um strip per lookup (181 um2) diverged in global placement (GPL-0305),
because the placer charges the half-density bands beside banks 1 and 2
(257 um2) to every fence as fixed area. The hashers fence was also cut to the
top of the key macros.

3 Result
========

Global placement took 524 s, against about an hour for run 10, and the
density map (``runs/11_placement.png``) is even, with the lower channels in
use. Global routing overflowed more, though:

=================================  ==================  ==================
Figure                             Run 10              Run 11
=================================  ==================  ==================
fence fill, lookups / hashers      5% / 21%            10% / 38%
global placement                   about 60 min        524 s
hold buffers in the tree           1,296               2,055
WNS / hold after the tree          0 / +0.4 ps         0 / +2.9 ps
cell area after the tree           26,315 um2          26,397 um2
global route overflow              245                 677
  M4 / M6 / M2                     95 / 76 / 56        262 / 254 / 139
wire length                        1,391,165 um        1,345,921 um
WNS before repair                  -269.3 ps           -168.5 ps
TNS before repair                  -8.2 ns             -6.9 ns
WNS after setup repair             +0.04 ps            +0.08 ps
=================================  ==================  ==================

A quarter of the overflow (168 of 677 in one 20 um square, 337 in the
column) stands beside and over the group 3 key macro of offset 1, at x 160
to 180 um and y 0 to 60 um. The congestion report lists horizontal overflow
over the macro, where M1 to M4 are blocked and M6 is the only free
horizontal layer, on fan-out history nets and unnamed logic nets. The likely
cause is the lowered hashers fence: held below the key macro tops, the
hashers and the history copies beside them reach the east half across that
macro, where run 10's taller fence let those nets pass above it. Run 12
tests this.

The hold repair after global routing stalled at -14.8 ps on
``regs.response_high[145]/SI`` for over ten minutes, and the run was
stopped there (945 endpoints had started with hold violations).

4 Next
======

Run 12 keeps the lookup strips and gives the hashers fence its run 10 height
again (fb40818).
