====
Runs
====

Each implementation run that decided something is recorded here, failed
ones too. The table gives the stage each run reached and its main figures.
Timing is at the SS corner (0.63 V, 100 C) with 5% derates on cells and nets,
10% on the macros and 30 ps of setup uncertainty, from the flow's own
estimate of the wires until a run is routed, and from sign-off's extraction
once it is.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um2)
   * - `01 <01_first_placement.rst>`_
     - a6ea726
     - detailed placement
     - +3.5
     - 0
     - not timed
     - not routed
     - not routed
     - 10,510
   * - `02 <02_first_clock_tree.rst>`_
     - d9036a0 [1]
     - global route (overflow)
     - 0 after the tree
     - 0
     - +5.4 ps at FF
     - 72,321
     - not routed
     - 26,778
   * - `03 <03_placement_congestion.rst>`_
     - 7e8890e
     - trial global route at placement
     - 0 (placement)
     - 0
     - not timed
     - 4,794 free, 1,226 fenced
     - not routed
     - 9,041 synthesized
   * - `04 <04_first_full_pass.rst>`_
     - 8dd5884 [2]
     - detailed route (stopped, DRT-0255)
     - -51.7 after global route
     - -295
     - -28.0 ps after global route
     - 3,425
     - not reached
     - 26,334 after the tree
   * - `05 <05_pin_access.rst>`_
     - ef3898e [3]
     - detailed route (stopped, DRT-0255)
     - -8.8 after global route
     - -9.2
     - -67.0 ps after global route
     - 2,155
     - not reached
     - 26,348 after the tree
   * - `06 <06_first_gds.rst>`_
     - 222ec3d
     - GDS and full sign-off run
     - -521.6 at sign-off (func, SS)
     - -153,100
     - -11.1 ps at FF
     - 7,641
     - 58,987 router violations, 17 of 20 deck rule groups failing
     - 26,832 routed
   * - `07 <07_global_route.rst>`_
     - d4bb2eb
     - global route (stopped)
     - -251.1 after global route, before repair
     - -49,552
     - -89.6 ps before repair
     - 9,849
     - not routed
     - 26,605 after the tree
   * - `08 <08_global_route.rst>`_
     - 6299fa5
     - repair after global route (stopped in hold repair)
     - -88.1 after global route and setup repair
     - -10,487
     - not finished
     - 6,098
     - not routed
     - 26,720 after the tree
   * - `09 <09_lookups_fenced.rst>`_
     - 2c7ef13 [4]
     - GDS, sign-off without drc and lvs
     - -781.6 at sign-off (func, SS)
     - -83,430
     - -42.4 ps at FF
     - 4,129
     - 190,070 router violations
     - 26,291 after the tree
   * - `10 <10_edge_columns.rst>`_
     - 75e6d50 [5]
     - GDS, sign-off without routing, drc and lvs
     - -144.7 at sign-off (func, SS)
     - -13,570
     - +0.16 ps at FF
     - 245
     - 18,268 router violations
     - 26,315 after the tree
   * - `11 <11_lookup_strips.rst>`_
     - f193cf9
     - repair after global route (stopped in hold repair)
     - +0.08 after global route and setup repair
     - 0
     - -14.8 ps when stopped
     - 677
     - not routed
     - 26,397 after the tree
   * - `12 <12_hashers_tall.rst>`_
     - fb40818
     - global route (stopped in repair)
     - -288.9 before repair
     - -39,197
     - +1.0 ps after the tree
     - 825
     - not routed
     - 26,563 after the tree
   * - `13 <13_cell_padding.rst>`_
     - 3d232ed
     - global route (stopped in hold repair; machine replaced)
     - -307.4 before repair
     - -16,588
     - +0.1 ps after the tree
     - 278
     - not routed
     - 26,300 after the tree
   * - `14 <14_full_route.rst>`_
     - 14599e8 [6]
     - GDS from the detailed route, sign-off of timing, clocks, power, routing, drc and lvs
     - -174.1 at sign-off (func, SS)
     - -24,210
     - -4.6 ps at FF
     - 287
     - 23,361 router violations after round 5
     - 26,327 after the tree
   * - `16 <16_spread_placement.rst>`_
     - ff6e950 [7]
     - GDS from the detailed route, full sign-off
     - -258.8 at sign-off (func, SS)
     - -90,300
     - -15.9 ps at FF
     - 175
     - 5,250 router violations after round 8; 377 deck markers on 96 windows
     - 26,887 routed
   * - `17 <17_reset_copies.rst>`_
     - acd6212 [8]
     - GDS from the detailed route, full sign-off (post-route stopped)
     - -243.3 at sign-off (func, SS)
     - -40,740
     - -8.3 ps at FF
     - 188
     - 3,900 router violations after round 10; 233 deck markers on 101 windows
     - 26,853 routed
   * - `18 <18_post_route.rst>`_
     - 136985a [9]
     - GDS from the post-route stage, full sign-off
     - -909.0 at sign-off (func, SS)
     - -255,400
     - +5.4 ps at FF
     - 179
     - 1,683 router violations after round 6 of the reroute; 116 deck markers on 101 windows
     - 26,908 routed
   * - `19 <19_tree_balance.rst>`_
     - 2617017 [10]
     - GDS from the post-route stage, full sign-off
     - -471.7 at sign-off (func, SS)
     - -29,950
     - +5.7 ps at FF
     - 170
     - 799 router violations after round 6 of the reroute; 72 deck markers on 96 windows
     - 26,901 routed
   * - `20 <20_hybrid_guides.rst>`_
     - 57ec6e3 [11]
     - post-route reroute, stopped in its last report; not signed off
     - -164.4 at the stage's extraction (SS)
     - -10,456
     - +6.4 ps (flow, both scenes)
     - 200 (full global route after the repair)
     - 9,887 router violations after round 6 of the reroute
     - 26,901 routed
   * - `21 <21_released_tracks.rst>`_
     - 4651d4c [11]
     - post-route reroute, stopped after round 3; not signed off
     - not read after the reroute
     - not read
     - not read
     - not reported
     - 30,499 router violations after round 3 of the reroute
     - not reported
   * - `22 <22_changed_nets_only.rst>`_
     - 3e027b0 [11]
     - post-route detailed route of the changed nets, stopped in round 0 after three DRT-1231 stops; not signed off
     - not read after the route
     - not read
     - not read
     - not reported
     - 110,413 router violations at 10% of round 0 of the fourth start
     - not reported
   * - `23 <23_eco.rst>`_
     - 3682d7b [12]
     - kit-update ECO to the final views; ECO sign-off stopped before it ended
     - -3,064.3 at the stage's extraction (SS, updated kit)
     - -957,296
     - -1.0 ps (flow, both scenes)
     - not reported
     - 4,024 router violations after round 6 of the reroute
     - 27,405 routed
   * - `24 <24_reset_handshake.rst>`_
     - 5f40977 [13]
     - sign-off of the final views
     - -275.9 at sign-off (SS)
     - -30,320
     - -4.1 ps at FF, 4 endpoints
     - 216
     - 49 markers; 871 router violations after round 6 of the reroute
     - 26,871 routed
   * - `25 <25_eco.rst>`_
     - 3682d7b [14]
     - kit-update ECO to the final views, ECO sign-off
     - -1,137.6 at sign-off (SS, updated kit)
     - -208,200
     - -9.6 ps at FF, 12 endpoints
     - not reported
     - 52 markers; 508 router violations after round 6 of the reroute
     - not reported
   * - `26 <26_route_rounds.rst>`_
     - 5f40977 [15]
     - sign-off of the final database and GDS
     - -334.6 at sign-off (SS)
     - -47,660
     - -6.5 ps at FF, 19 endpoints
     - 195
     - 4 markers and 7 short-edge gaps; 34 router violations after round 16 of the reroute
     - 26,773 routed
   * - `27 <27_route_repair.rst>`_
     - 5f40977 [16]
     - repair in place on run 26's route, sign-off of the final database and GDS
     - -218.8 at sign-off (SS)
     - -6,134
     - met at every corner (+4.7 ps at FF)
     - 195 (run 26's)
     - 4 markers and 7 short-edge gaps; run 26's route, 34 router violations
     - not reported
   * - `28 <28_supply_columns.rst>`_
     - 5f40977 [17]
     - sign-off of the final database and GDS
     - -181.2 at sign-off (SS)
     - -2,192
     - met at every corner (+5.0 ps at FF)
     - 228
     - none: 0 router violations after round 14, no deck marker on the windows read, no short-edge gap, lvs and routing clean
     - 26,754 routed
   * - `29 <29_eco.rst>`_
     - fe81622 [18]
     - ECO on run 28's final database, stopped in the repair after the route (FLW-0093)
     - -1,223.1 after the reroute (stage's own extraction, SS)
     - -191,460
     - -15.8 ps in the flow's view (SS)
     - not reported
     - 70 router violations after round 16 of the reroute; not signed off
     - not reported

[1] Run 02 used the stage scripts of d9036a0 on the placed database of
run 01, whose RTL still had 24 scan ports.

[2] Run 04 took the RTL of f13b3d7 with the stage scripts of 7e8890e to
8dd5884 and the repair bounds of the commit that records it.

[3] Run 05 took the RTL of f13b3d7, synthesized for run 04.

[4] Run 09 took the stage scripts of b1b6ab2 up to global routing, and the
detailed route of 2c7ef13 (two rounds).

[5] Run 10 took the stage scripts of 75e6d50 up to global routing, the
detailed route of da43b7b (seven rounds) and the final views of 5318063,
both on the run's own branch, merged into the history.

[6] Run 14 took the stage scripts of 127385f, the global route settings of
14599e8, and the final views straight from the detailed route
(``make final_from_route``, 66ffb23).

[7] Run 16 took run 14's synthesis, floorplan, power grid and scan swap
(same RTL and scripts), and the stage scripts of ff6e950 from global
placement on. Its post-route stage read the SPEF for each scene (1018014)
and stopped with RSZ-3006 (fixed in 9be089f), so its final views came
straight from the detailed route (``make final_from_route``).

[8] Run 17 took the RTL of acd6212 with the stage scripts of ff6e950
(97e45b6), in a build folder of its own, at 3 threads up to global
routing.

[9] Run 18 rebuilt run 17's RTL and stage scripts on a new machine at 14
threads, with the post-route stage of 21afcd5 and then b64d99e.

[10] Run 19 took the RTL of 8f132e8 and the stage scripts of 2617017,
built from synthesis at 14 threads.

[11] Runs 20 to 22 took run 19's route and repeated its post-route stage
with the stage scripts of the commit named, at 14 threads.

[12] Run 23 ran the ECO on run 19's final database with the stage
scripts of 3682d7b, at 14 threads.

[13] Run 24 took the RTL of 5f40977 and the stage scripts of f1b3489,
built from synthesis at 14 threads on a new machine.

[14] Run 25 ran the ECO on run 24's final database with the stage scripts
of 3682d7b (unchanged since), at 14 threads, through ``make eco`` and
``make eco_signoff``.

[15] Run 26 took the RTL of 5f40977 and the stage scripts of d4959ee,
built from synthesis at 14 threads on a new machine.

[16] Run 27 took run 26's post-route database (RTL of 5f40977, stage
scripts of d4959ee to that point) and the route repair stage of 7df2f1b,
at 14 threads; its measurement repeated run 26's post-route stage with
``ROUTE_ROUNDS=6`` in a folder of its own.

[17] Run 28 took the RTL of 5f40977 and the stage scripts of fe81622 to
the post-route stage and of 6a0dcbc for the route repair stage (the two
differ only there), built from synthesis at 14 threads on a new machine.

[18] Run 29 ran the ECO (``make eco``, ECO scripts of fe81622) on the
final database of run 28 before its port skew swaps, at 14 threads,
beside run 28's sign-off runs.
