===================================
08 Displacement macros moved
===================================

This run took the RTL of 7499ff6 with the stage scripts of 6299fa5: the
displacement macros at the top of the channels that their key macros face,
the hashers and window copies held in the middle of the south band, the
pass-through pins in its upper half, M7 straps at 5.4 um and M8 and M9
straps at 12.5 um. It was stopped in the hold repair after global routing,
so it has no detailed route. The floorplan is ``runs/08_floorplan.png``.

1 Result
========

The table compares the figures of the three runs at the same points of the
flow, from their stage logs.

===========================  ============  ============  ============
Figure                       Run 06        Run 07        Run 08
===========================  ============  ============  ============
synthesized cells            67,155        67,300        67,300
WNS after placement          -61.7 ps      -13.8 ps      0
cells after the tree, util   26,524 um2    26,605 um2    26,720 um2
hold buffers in the tree     1,190         982           1,174
WNS / hold after the tree    -0.7 / +3.2   -2.3 / +3.3   -2.2 / +3.0
global route overflow        7,641         9,849         6,098
  M4                         4,598         5,687         3,288
  M6                         1,962         2,049         1,580
  M2                         1,028         2,052         1,129
WNS before repair            -374.9 ps     -251.1 ps     -427.8 ps
===========================  ============  ============  ============

The overflow fell by a fifth against run 06 and by two fifths against run 07,
but it still lies over the group 3 key macro columns, below y = 40 um::

    y  40 |  ...  389 ...  228 ...
    y  20 |  ...  964 ...  644 ...
    y   0 |  ... 1129 ...  781 ...
            x = 100-120    160-180

After global routing, repair added 1,478 buffers in 808 nets for slew and
capacitance. The setup repair then took WNS from -427.8 to -88.1 ps and TNS
from -44.7 to -10.5 ns in 1,001 moves and about ten minutes, and stopped by
itself with 138 endpoints left, most of them clock gate enables in the lanes
and the merge::

    final | 34 | 3103 | 57 | 0 | 56 | +0.0% | -88.146 | -10486.9 | -2768.7 | 138 | gen_bank\[1\].lane.u_read_gate.gate/ENA

The register block's pattern row no longer appears among the misses: it now
has two cycles (``constraints/pme_func.sdc``).

2 Hold repair
=============

The hold repair ran with 15 ps in hand. Its first pass took 2,979 endpoints
down to two SRAM address pins of the group 3 key macro, 4.6 and 2.8 ps short
of the margin (about +10 ps of real slack), and it then repeated passes
without gain::

    160 | 217 | ... | -4.565 | -295.903 | ...key_table.macro/addr_in[4]
    720 |  23 | ... | -4.565 |   -7.403 | ...key_table.macro/addr_in[4]

``-max_passes 2`` did not bound it, and the run was stopped after about
twenty minutes of this, before it wrote its database. The margin is now
10 ps (``flow/route.tcl``).

3 IR drop
=========

Sign-off's power and ir checks were run on the clock-tree database of this
run (``--only power,ir``) and could not measure it: power needs extracted
parasitics, and extraction found no routed net. The new grid therefore has
no drop figure yet.

The bump model alone was judged on run 06's routed database and grid (M7 at
10.8 um, M8 and M9 at 25 um). Sign-off's IR script from run 06 was run again
in a scratch folder with only its feed points changed, and read:

==============================================  ======  ======
Feed points                                     VDD     VSS
==============================================  ======  ======
one point a bump, run 06's rows (sign-off)      4.70%   5.90%
16 um pads, run 06's rows                       3.39%   5.86%
16 um pads, rows of ``signoff/pme.toml``        3.03%   3.83%
==============================================  ======  ======

The halved strap pitches above M6 come on top of the last row.

4 Next
======

Trial routes with other floorplans of the south band are recorded in
``runs/07_global_route.rst``. One more, with the key macros of each half in
two back-to-back pairs and a 30 um rank column (one of each pair facing the
middle), overflowed 3,153 in the trial route against 3,777 for this run's
floorplan, but with a new hot spot of about 1,000 in the west lane channel.
The south band needs a floorplan in which the lookups do not sit behind a
macro column from the middle, before the detailed router can finish.
