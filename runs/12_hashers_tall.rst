======================================
12 Lookup strips with the tall hashers
======================================

This run took the RTL of 7499ff6 with the stage scripts of fb40818, at 7
threads: run 11's lookup strips, with the hashers fence as high as in run
10. It was stopped after global routing, once the overflow map had been
read.

1 Result
========

=================================  ==================  ==================
Figure                             Run 11              Run 12
=================================  ==================  ==================
hashers fence fill                 38%                 21%
hold buffers in the tree           2,055               943
WNS / hold after the tree          0 / +2.9 ps         0 / +1.0 ps
cell area after the tree           26,397 um2          26,563 um2
global route overflow              677                 825
  M4 / M6 / M2                     262 / 254 / 139     382 / 357 / 64
wire length                        1,345,921 um        1,418,877 um
WNS before repair                  -168.5 ps           -288.9 ps
TNS before repair                  -6.9 ns             -39.2 ns
=================================  ==================  ==================

The overflow moved rather than fell. In 20 um squares it stands at x 100 to
120 um and y 0 to 40 um (313), which holds the group 3 offset 0 key macro
and the west edge of the hashers fence, and at x 160 to 180 um and y 40 to
80 um (205). With the lookups held only beside the key macro pins, the
queues and other logic took the lower part of every channel, and their
wires to the middle of the band cross the key macros, over which M6 is the
only free horizontal layer. Both runs with strips overflowed beside the
group 3 macros, whichever height the hashers fence had.

The floorplan check also failed on this placement: beside the pins of the
two group 0 displacement macros, 6.5 and 6.1 um2 were left for hold
buffers, against 8.5 um2. A trial global placement with the lookup fences
spanning the gap between their displacement macros' pins (84e3d65) left
20.5 to 21.2 um2 beside every displacement macro, and all floorplan checks
passed on it. That trial was not routed.

2 Decision
==========

The strip fences are given up. Run 13 returns to run 10's lookup and
hasher fences, and pads every cell by one site on each side in global
placement and one site in legalization (3d232ed), to give the pins room
where run 10's detailed router stalled.
