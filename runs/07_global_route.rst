===================================
07 South band crossings
===================================

This run took the RTL of 7499ff6 (pattern reads captured two cycles after
the lanes load the row) with the stage scripts of d4bb2eb, and was stopped
after global routing. Its placement held the hashers in two halves of the
middle of the south band and put the pass-through pins in the upper half of
the band.

1 Result
========

Global routing overflowed more than in run 06, again over the group 3 key
macro columns, so the run went no further.

===========================  ===================  ===================
Figure                       Run 06               Run 07
===========================  ===================  ===================
synthesized cells            67,155               67,300
cells after the tree         26,524 um2, 59%      26,605 um2, 59%
WNS / hold after the tree    -0.7 / +3.2 ps       -2.3 / +3.3 ps
global route overflow        7,641                9,849
  M4 / M6 / M2               4,598 / 1,962 /      5,687 / 2,049 /
                             1,028                2,052
WNS before repair            -374.9 ps            -251.1 ps
===========================  ===================  ===================

The register block's response paths no longer lead the list, since the
pattern row now has two cycles (constraints/pme_func.sdc).

2 Cause
=======

The key macros (42 um) with their displacement macros stacked on top stood
as columns 63 um high in a south band 81 um high. The macros block M1 to M4,
so over a column only M6 runs west to east. About 1,000 nets with a pin in
the lower 63 um of the band crossed the group 3 column between the west
lookups and the middle of the band: the pass-through bus, the candidate
queues, which the placer spread across the column, the window copies and
the hashers of the far half.

3 Trial routes
==============

Each change was judged by a trial global route of the placed design
(``flow/congestion.tcl``, no tree and no repairs), in scratch folders of
this run, on the synthesized netlist of run 06 (first row) or of run 07.

================================================================  ==========
Placement                                                         Overflow
================================================================  ==========
pass-through pins in the upper half, hashers in two halves        6,715
displacement macros moved to the top of the channels              4,225
hashers and window copies held together in the middle             3,777
as above, with the queues of groups 2 and 3 held there too        6,368
================================================================  ==========

One more trial held the candidate queues in the channels of their lookups.
Its placement missed setup by 0.93 ns before repair, on the merge's
ordering logic, which reads every queue's tag, and it was not routed.
Run 08 takes the third row.
