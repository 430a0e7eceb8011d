=====================================================
Run 22: detailed route of the changed nets alone
=====================================================

Run 22 repeated the post-route stage on run 19's route (14 threads) with
the stage scripts of 3e027b0. The incremental global route destroyed and
rerouted only the nets that the repair and the port register move had
changed, every other net kept its wire from the route stage, and the
detailed router was to route only the changed nets. On DRT-1231 (a pin
without an access point, run 18) the nets of the named cell lost their
wires and the route started again, up to four times. The stage was
stopped in round 0 of its fourth start.

1 Detailed route starts
=======================

Each start stopped in the router's pin access, before round 0 had routed
anything, on the scan enable pin of a flop whose own nets the change had
not touched::

    start   stopped on (SE pin)                              violations at 10% of round 0
    1       gen_queue[6].queue.g_entry[3].entry[12]          0
    2       gen_queue[0].queue.g_entry[11].entry[20],        23,023
            merge.g_hit_fifo[6].g_entry[2].entry[34],
            passthrough.out_side[7]
    3       merge.g_hit_fifo[6].g_entry[2].entry[34],        66,622
            passthrough.out_side[7]
    4       (routing)                                        110,413

Unrouting all nets of the named cell took its clock leaf and the scan
enable tree's net with it, so each start had more to route than the one
before, and the fourth began round 0 at 110,413 violations. The script
read only the first pin of each stop, although the second stop named
three. The stage was stopped at that point, and the flow went back to run
19's post-route scripts (3682d7b).

2 What is left
==============

Of the four post-route reroutes tried on run 19's route, only run 19's,
which routes every net again from guides in which the changed nets go
round, converged (799 violations after round 6), and it loses the repair
on the detours (setup -471.7 ps at sign-off). The detailed route of the
changed nets alone still needs a cure for DRT-1231 that unroutes only the
named pins' own short nets, all of them at once, and leaves the scan
enable and clock nets routed. The late port register move of run 21 was
judged only on the route's extraction, before any reroute, and is not in
the flow.
