=====================================
02 First clock tree and global route
=====================================

This run took the placed database of run 01 (24 scan ports, before the 30
chains were fixed) through scan stitching, the clock tree with timing
repair at SS and FF, and a first global route, in a scratch folder with the
stage scripts flow/scan_stitch.tcl, flow/cts.tcl and flow/route.tcl as they
stood that night. It stopped at global routing, which overflowed. Detailed
routing, GDS and the full sign-off run were not reached.

1 Scan stitching
================

The netlist of this run had 24 scan ports, so the chains held 684 and 685
flops (23 on clk) and 313 (pclk), above the limit of 600. That count is
the reason for the 30 chains now in the RTL (at most 550 flops each); the
stitching itself, by location and within one clock domain, ran cleanly.

2 Clock tree
============

After the tree and repair with the SDC sourced again, setup met at SS
(WNS 0) and hold met at FF (worst +5.4 ps). The repair inserted 1,050 hold
buffers. The design grew to 86,919 instances (26,778 um2, 60% of the
core), of which 18,615 are timing-repair buffers, 2,271 clock buffers and
1,192 clock inverters.

The clk tree came out with 241 ps of skew at SS::

     253.78         network latency gen_bank[1].bank.u_macro/clk
             494.73 network latency gen_queue[0].queue.g_entry[12].entry[31]$_DFF_P_/CLK
             240.95 skew

The pattern banks are clocked about 240 ps ahead of the queue flops behind
several levels of clock gates. This is to be balanced before routing.

3 Global route
==============

Global routing with signals on M2 to M7 did not converge: after 20 extra
iterations it still had overflow, and a trial without layer adjustment
ended with this report::

    Layer   Resource   Demand   Usage (%)   Total Overflow
    M2        765436   314554    41.09%      12509
    M3       1069459   326331    30.51%          0
    M4        823686   432797    52.54%      57951
    M5        918971    98061    10.67%         11
    M6        741186   378641    51.09%       1840
    M7        750631     3217     0.43%         10
    Total    5069369  1553601    30.65%      72321

The overflow is on the horizontal layers (M2, M4, M6) while the vertical
M5 and M7 are almost empty. The die is 1.6:1 with its long axis west to
east, the pass-through bus and the window copies run west to east, and
the macros block M1 to M4 over a third of the die. The next run looks at
the congestion map and the pin and macro layout with that in mind, and at
the 60% utilization after the tree, before any further routing attempt.

scripts/scan_flush.sh (a shift simulation through every chain) is written, but
its result on a final netlist and its failure on a bad input are not yet
recorded. Not run: detailed route, antenna repair, GDS, IR drop, DRC, LVS, the scan
flush on a final netlist, and the full sign-off run.
