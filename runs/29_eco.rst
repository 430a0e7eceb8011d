========================================================
Run 29: kit-update ECO on run 28 (stopped in its repair)
========================================================

Run 29 ran the kit-update ECO (``make eco``: ``scripts/kit_update.py`` and
``flow/eco.tcl`` of fe81622, 14 threads) on run 28's final database, the
one that the first sign-off run of run 28 read (before the route repair's
two port skew swaps of 6a0dcbc; ``flow/eco.tcl`` does not carry
``flow/port_skew.tcl``). It ran beside run 28's sign-off runs, a CI run and
two drc draws, part of the time at the lowest priority. It is not signed
off: the stage stopped at the end of its repair after the route, with no
database written (11,184 s, peak 26.0 GB).

1 Kit update and replacement
============================

The kit update bars 24 cells and raises M1 to M7 capacitance by 10% (in
``setRC.tcl`` and in 2,005 rows of the extraction rules). On the stage's
own extraction at SS (flow's view, hold with 15 ps of margin on the
registers and SRAMs that ports feed)::

    figure                    start (new kit)   after replacement   after reroute
    WNS                       -241.9 ps         -243.3 ps           -1,223.1 ps
    TNS                       -9.59 ns          -7.01 ns            -191.46 ns
    hold                      +4.2 ps           -10.6 ps            -15.8 ps

The stage replaced all 12,379 banned instances, every one by resizing.
repair_design inserted 176 buffers on 557 nets, setup repair ended at
-105.8 ps on ``merge.items_hits_q[3]`` in its own estimate (235 cells
resized, 201 by threshold voltage) and hold repair at +3.4 ps with 4
buffers. The supply column blockages (93, 1,670 um2) were set again, and
68,285 unchanged cells were locked while the new and resized ones were
legalised. 20,155 nets had changed, and every signal net (61,846 more) was
routed again from the guides::

    round     0       1       2       3      4      5    6    7    8    9    10   11   12  13  14  15  16
    run 25    75,167  20,692  17,419  2,667  1,178  723  508  -    -    -    -    -    -   -   -   -   -
    run 29    72,600  19,234  15,676  2,255  1,128  774  545  437  399  316  206  105  84  73  73  71  70

70 violations were left after round 16: 33 at x = 71.6 to 73.3 um, y =
52.5 to 55.9 um (beside the strap pair at x = 71.52 um, in the part of
the band under bank 1 where run 26's route also stuck, and where run 28's
global route overflowed), 23 at x = 160 um, y = 100 to 120 um (11 of them
M6 shorts over bank 2's west edge), the rest scattered. 14 of the 70 lie
within 0.5 um of a strap column.

As in run 25, the reroute of every net lost what the repair had won, here
from -105.8 ps in the repair's estimate to -1,223.1 ps on the extraction.
The stage's end report of that extraction names as the worst endpoints
``gen_group[2].gen_offset[0].hasher.hash[11]`` D (data arrival 2,609.8
ps, slack -1,223.1 ps), the enables of queue 5's head and second pointer
clock gates (-884.2 and -895.3 ps) and hashes 14 and 9 of the same hasher
(-810.2 and -780.0 ps), and counts 3,377 slew and 56 capacitance pins.

2 Repair after the route
========================

On the extraction of the routed database at the updated RC the repair in
place (``repair_in_place`` of ``flow/repair_routed.tcl``) held 5,885 clock
tree cells, clock gates and hold buffers and started its threshold-voltage
swaps at WNS -1,223.1 ps, TNS -191.46 ns and hold -15.8 ps. Its setup part
ran about 1,600 iterations and stayed at WNS -911.0 ps on
``fanout.lane_history1[268]`` D in its own estimate, with 1,745 endpoints
failing; its hold part took 11 cells to a slower threshold voltage in four
rounds (7, 4, 3 and 3 endpoints under 5 ps; the fifth found no cell, with
2 left). The stage's own check then stopped it (FLW-0093): instance
``_062265_``, an ``AOI22xp33_ASAP7_75t_R``, had changed other than by a
swap of flavour in place, so the swaps were not written. The frozen
layout's route repair never met this (666 swaps in run 28). The AOI22xp33
cells are not among the 24 barred ones. The check does not say whether
the cell's master or its place changed, and this was not read; by reading
the stage, the hold part swaps only to a slower flavour of the same cell,
so the setup repair's ``vt_swap`` move is the likelier source.

During the repair the estimator warned 1,001 times of a pin without a
route (EST-0026, for example ``_084365_/B`` of ``net22241``); the swaps in
the session run with the global router's incremental state, under which
run 27 found that a swap takes the wires off the swapped cell's nets, so
those warnings may come from the session rather than from the route.
Whether the routed database (``build/pme_eco/post_route.odb``) has open
nets was not checked.

3 Not done
==========

- Sign-off of the ECO (``make eco_signoff``) was not run: the stage wrote
  no final database. The ECO's sign-off figures are therefore unknown for
  this layout; the router's 70 violations make drc, lvs and routing
  failures likely.
- The repair's FLW-0093 stop is not mended, and its cause was not read.
- ``flow/eco.tcl`` has no port skew repair (``flow/port_skew.tcl``).
- Why the ECO's reroute costs about four times what run 28's post-route
  reroute cost (-1,223.1 against -278.7 ps on each stage's extraction) was
  not found: only the endpoint list above was read, not the full paths.
  The worst endpoints lie in the hashers, which are XOR trees; the ECO
  turns the barred XOR2xp5 and XNOR2xp5 into XOR2x1 and XNOR2x1. How many
  of the resized cells lie in the hashers was not counted.
