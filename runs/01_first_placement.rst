================================
01 First synthesis and placement
================================

The first run took the full RTL through ORFS synthesis and the project's own
floorplan, power grid, scan swap and placement stages (``make place``, 8
threads). The RTL was that of commit 8244a43 with the back end's fixes of
the same evening; the flow is that of commit a6ea726, except that the
dont-use list then also barred the six cells of the announced kit update.
That bar was removed afterwards, so the next run maps them again.

1 Sizes
=======

The counts below are against the plan's estimate (design review R9, R10).

=====================  ============  ============
Figure                 Plan          This run
=====================  ============  ============
Flops                  11,440        16,055 scan flops, 6 synchronizer flops
Clock gates                          329
Synthesized cells                    62,087 (with 20 macros)
Cells after placement  55,000 [1]    67,190, plus 6,792 taps
Cell area                            8,734 um2 synthesized, 10,510 placed
Die                    260 x 162.5   270.05 x 168.75 um (1.600:1, 52.0%)
=====================  ============  ============

[1] The plan's figure is for after routing.

The flop count is 40% over the plan, mostly because each candidate queue
entry carries the packet beat number (40 bits against the planned 24) and
each hit FIFO entry is 35 bits. KEY_GROUPS stays 4 (R9); the estimate is
corrected in the specification instead. The flop count fixes the scan
chains at 30 (29 on clk, 1 on pclk) of at most 550 flops.

2 Timing
========

After global placement the design missed by 92 ps (TNS 1.37 ns). Repair and
detailed placement brought it to +3.5 ps with no electrical violation.
The ten worst core paths all start in a lane's window register and end in
the merge's credit counters or hit FIFO fill::

    Startpoint: gen_bank[1].lane.window[189]$_DFF_P_
    Endpoint:   merge.g_credit[0].count[6]$_SDFFE_PN1P_
                                    3.5   slack (MET)

The path is the 32-byte compare reduction (XOR, NOR4, NAND5, AND4) feeding
the credit counter in the same cycle, 16 gate levels and 930 ps. That
margin will not survive the clock tree and routed wires, so the compare
is moved a cycle earlier against the macro output, without adding a cycle
of hit latency (run 02). The clk to pclk crossing paths (table command
index and enables) have 222 ps against their 1.0 ns bound.

3 Checks
========

``make check`` (scripts/check_floorplan.tcl) passed every item: 52.0%
starting utilization, 1.600:1 outline, macro keep-outs, hold-buffer room at
every macro, pin sides, bank orientations, signals on M2 to M7 and supply
only on M8 and M9, 16,055 scan flops and no plain flop, SLVT 17 of 67,190
instances. The same check on a copy with bank 1 mirrored printed
``FAIL  bank 1 orientation MY (R0)`` and exited 1. ``signoff run --early``
on the placed database passed lock, taps, sdc, constrained and exceptions
in both modes.

Not run: clock tree, routing, hold at FF, IR drop, DRC.
