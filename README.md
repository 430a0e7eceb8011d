# Eunice-PME

Eunice-PME is a perfect-hash multi-string match engine for a network security
processor, in ASAP7 at 1.0 GHz. It scans a packet stream of 2 bytes a cycle
(AXI4-Stream, 16 bits) for up to 1,024 patterns of 4 to 32 bytes, verifies
every hash candidate byte by byte against the stream history, and reports
the longest match at every byte in stream order on a 32-bit hit stream. A
520-bit parser-to-flow-engine bus crosses the block in exactly two cycles.
Tables are loaded over APB. The block is one flat level, `pme` (top module
`pme_top`), with 20 SRAM macros: eight 64x21 displacement tables, eight
256x32 key tables and four 256x256 pattern banks.

![routed layout of run 19](runs/19_final.png)

Routed layout of run 19 after its post-route repair and reroute: the four
pattern banks along the north edge with the verify lanes in the channels
their pins face, the key and displacement macros in the south band, the
pass-through ranks in the edge columns. The route is not clean: 799
router violations after seven rounds, most of them at the top of the
lookup channel of groups 2 and 3 and west of the group 3 offset 1
displacement macro.

The design is not signed off: run 19's sign-off run ends SIGNOFF FAIL with
22 checks passing, setup missed by 471.7 ps at SS, and routing, drc, lvs,
port skew and slew open (`runs/19_tree_balance.rst`, `signoff/pending`).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, OCV | 1.0 GHz | missed: sign-off WNS -471.7 ps at SS in func mode (397 endpoints, TNS -29.95 ns), -196.4 ps at TT, -50.8 ps at FF; shift mode -124.7 ps at SS on 3 endpoints. The post-route reroute lengthened the nets that the repair had changed (run 18: -909.0 ps) | run 19, 2617017 |
| Hold at FF | met | met at sign-off: +5.7 ps at FF, +12.9 ps at TT, +17.5 ps at SS in both modes | run 19, 2617017 |
| Throughput, workload | >= 1,980 bytes per kcycle | 1,997 | bench `workload`, CI at 0b7180a |
| Throughput floor, one bank | >= 250 bytes per kcycle | 250 | bench `floor`, CI at 0b7180a |
| Hit latency without bank contention | <= 16 cycles | 13 | bench `latency`, CI at 0b7180a |
| Pass-through latency | exactly 2 cycles | 2 | bench `latency`, CI at 0b7180a |
| Outline | 1.6:1, 52% start | 271.78 x 169.83 um (1.600:1), 52.0% at the start, 59.1% final | run 19, 2617017 |
| SLVT share of instances | <= 25% | 6.0% (4,848 of 80,791 instances, `scripts/check_targets.tcl`) | run 19, 2617017 |
| Scan chains | <= 600 flops each | 30 chains, 317 to 542 flops, 15,964 of 15,964 scan flops chained; scan flush passes | run 19, 2617017 |
| Signal layers | M1 to M7, M8 and M9 power only | signals routed on M2 to M7, no signal wire on M8 or M9 | run 06, 222ec3d |
| Static IR drop | <= 3% per rail | met: 2.04% worst rail (run 18: 2.14%), 16 um bumps on a 50 um pitch per rail | run 19, 2617017 |
| DRC | clean | open: 72 deck markers in 8 rule groups on 96 of 476 windows of run 19's GDS (run 18: 116), sign-off's routing check 25 of 29 rule items failing (774 violations), lvs 93 shorts, none VDD to VSS (run 18: 99) | run 19, 2617017 |
| Cells | about 50,000, ceiling 100,000 | 66,440 synthesized from the RTL of 8f132e8 (sign-off's count 66,420); 67,280 for run 16, whose routed netlist has 62,888 logic cells by sign-off's count (buffers and ties aside) | run 19, 2617017; run 16, 1018014 |
| Port skew at SS | <= 50 ps from the mean | missed: 73.9 ps, 10 of 1,145 port registers over at SS (51.0 ps and 5 at TT, met at FF), worst `ingress.data0[5]` at 514.3 ps against a mean of 440.5 ps (run 18: 120.4 ps, 556 over) | run 19, 2617017 |
| Clock slew at TT | <= 60 ps | met: 34.6 ps (run 18: 52.0 ps) | run 19, 2617017 |
| Global route overflow | none | 170 (M6 78, M4 55, M2 27; run 18: 179; run 14: 287; run 09: 4,129) | run 19, 2617017 |
| Detailed route | no violation | open: 799 router violations after round 6 of run 19's post-route reroute of every net (its first route: 7,542 after round 4; run 18: 1,683 after the reroute) | run 19, 2617017 |

## What is closed and what is open

The RTL is frozen at commit 4e0fb96. A later RTL change needs a reason from a
report, a review or a failing test, and is listed here with it.

| Commit | Change | Reason |
|---|---|---|
| 4ea6a32 | a pattern read is captured one cycle later, two cycles after the lanes load the row, with an assertion that the row is unchanged in the cycle before its capture (a two-cycle path in `constraints/pme_func.sdc`) | sign-off's slack check: setup missed by 521.6 ps at SS on the 4:1 row select from the four lanes into the register block (run 06, `runs/06_first_gds.rst`) |
| acd6212 | the core reset's second staging flop has one copy per unit (38 DFFHQNx1 cells instantiated in `pme_reset_sync`), each driving only its unit's registers | run 16's global route report: worst path -155.3 ps from the single staging flop `core_reset_sync.staged_n[1]` through seven buffers (878 ps) to `gen_queue[5].queue.write_pointer[5]` (`runs/16_spread_placement.rst`) |
| 8f132e8 | the core register block takes no request and captures no table row while in reset, and its response error has no reset, so the error and data that the APB side can still finish on belong to one answer (R18) | bench run `core_reset`: a table read cut by a 0.2 ns rst_n pulse 26 ns into the access ended without PSLVERR and loaded TBL_DATA0 with 0, in every bank and for the displacement and key tables (6 failures before the fix, from the bench segment of 7778b06). Run 19 is the first layout with this change |
| 7029796 | hit FIFO read pointers derived from the second pointers, constant candidate mask bits tied at the queue head, register state machine kept in its written encoding | sign-off's `rtl` check found 380 registers whose next states it could not match to the RTL, because synthesis had merged, removed or recoded them (run 05, `runs/05_pin_access.rst`) |

Closed: the RTL of every unit at full size passes all twelve bench runs, the
mutation check (30 of 30 and 19 of 20 caught), coverage (99% of lines and
98% of branches) and the four-state reset check. Every finding of both
design reviews (R1 to R17) has its fix and test, except R12 (one-beat
packets at 57% of the full rate). On the routed layout of run 06, the full
sign-off run passes lock, design, bench, coverage, mutants, size, the bench
on the synthesized and the final netlist (from three random starts and from
all ones), equivalence, the final netlist against the RTL, structure,
crossings, placement, macros, the power grid's connectivity, parasitics,
corners and power. On run 10's GDS, sign-off's placement, macros, grid,
parasitics, corners, power, sdc, constrained and exceptions checks pass
again, and so do hold in both modes, setup in shift mode, output setup and
capacitance. On run 16's final views the scan flush passes (30 chains,
15,927 flops), `scripts/check_targets.tcl` passes (utilization, outline,
pin edges, SLVT share, 30 chains of 317 to 541 flops with all 15,927 scan
flops chained), and so does the four-state reset check on its netlist. On
run 19's final views the scan flush (30 chains, 15,964 flops),
`scripts/check_targets.tcl` and the reset check pass again.

Open:

- Routing: run 09 fenced each pair of lookups in the channel that its key
  macros face, but the candidate queues then spread into the edge columns
  where the pass-through bus enters and leaves. Its global route overflowed
  4,129 after the tree, and the detailed router left 190,070 violations
  after round 2 (`runs/09_lookups_fenced.rst`). Run 10 fences each
  pass-through rank alone into its edge column, and its global route
  overflowed 245 (`runs/10_edge_columns.rst`). Its detailed router then
  gained less with each round and left 18,268 violations after round 6,
  most of them end-of-line keep-out and shorts on M2 to M4 in the band above
  the key macros, which the lookup fences, 5% full, left densely packed.
  Lookup fences cut to strips at the key macro pins gave an even placement
  but sent wires across the key macros, and global routing overflowed 677
  and 825 (`runs/11_lookup_strips.rst`, `runs/12_hashers_tall.rst`). Run 14
  returned to run 10's fences (its global placement was meant to be padded
  but was not: `set_placement_padding` reaches only the legalizer). Its
  global route overflowed 287, and its detailed router left about as many
  violations as run 10's in each round (110,207 after round 0 and 23,361
  after round 5, against 114,264 and 19,794) (`runs/14_full_route.rst`).
  Binned in 10 um squares, run 14's violations were densest where the
  cells were packed (squares over 90% full averaged 235 to 268, squares
  under 40% fewer than 40, though two of the ten worst were only 36% and
  54% full): the fences hold 21,100 um2 of the core, the placer
  keeps every other cell out of them, and the cells of no fence were placed
  at a target density of 0.85. Run 16 holds the hashers' fence to the south
  band and places at 10 points over the even spread (0.66): 4 squares over
  75% full against 39, global route overflow 175, and 77,737 violations
  after the detailed router's round 0 and 5,250 after round 8 (run 14: 110,207
  after round 0 and 23,361 after round 5) (`runs/16_spread_placement.rst`).
  All 5,250 lie in the band between the key macros and the banks, 1,124 of
  them in the 20 um square at the west pass-through pins and 1,811 in the
  east part of the middle column. Run 17 (per-unit reset copies) overflowed
  188 at global route and was still in its detailed route when these
  records were written (`runs/17_reset_copies.rst`).
  Sign-off's drc, lvs and routing checks ran on run 14's GDS beside run 16
  (drc on 96 of 476 windows): all three open, with 624 shorts traced by
  lvs, as expected from an unfinished route.
- Run 19 (`runs/19_tree_balance.rst`) is the first layout of the RTL of
  8f132e8, with the tree balance of 074072f and the post-route repair of
  2617017, built from synthesis at 14 threads. Global route overflow 170,
  WNS -63.8 ps and hold +8.5 ps at the end of the global route stage (flow
  estimate; run 18: -170.2 ps and -4.2 ps), 7,542 router violations after
  round 4. The post-route repair now estimates the nets it makes from their
  placement under the extraction, and in its own estimate took WNS from
  -323.1 ps to +10.6 ps and hold to +5.1 ps. The reroute of every net then
  left 799 violations after round 6, but its incremental global route sent
  the changed nets on detours (the net of `wire16769` from 97 to 278 um,
  73 nets longer by over 20 um), and sign-off read setup -471.7 ps at SS
  (397 endpoints), -196.4 ps at TT and -50.8 ps at FF. A trial at global
  route repeats the detours in about 20 minutes; a full global route after
  the repair, in place of the incremental one, read -69.0 ps and hold
  -9.3 ps on its own estimate against -199.4 ps and -42.3 ps (neither trial
  routed in detail). Sign-off on its final views: SIGNOFF FAIL, 22 checks pass; hold met
  at every corner, output setup met, shift setup -124.7 ps on 3 endpoints,
  port skew 73.9 ps (10 of 1,145 over), clock slew 34.6 ps, slew 1,492 pins,
  capacitance 3 pins, drc 72 markers, lvs 93 shorts, routing 25 of 29 rule
  items failing, IR 2.04%, power 120.7 mW. Two 20 um squares hold most of
  the router's violations in both of its routes: the top of the lookup
  channel of groups 2 and 3, where the candidate queue entries are packed
  at 85 to 100% cell density, and the merge's age matrix west of the group
  3 offset 1 displacement macro, at about 53%.
- Run 18 rebuilt run 17 (same RTL and stage scripts up to the detailed
  route) on a new machine at 14 threads: global route overflow 179, WNS
  -170.2 ps at the end of the global route stage (flow estimate), detailed
  route 6,380 violations after six rounds in 3,282 s
  (`runs/18_post_route.rst`). Its post-route stage completed on its third attempt, which
  routes every net again: 1,683 router violations after six rounds, but
  sign-off setup -909.0 ps at SS, because the repair inserted buffers on
  nets it had no parasitics for (EST-0027) and could not see their routed
  wires. Sign-off on its final views: SIGNOFF FAIL, 22 checks pass, hold
  met at every corner, output setup -3.6 ps on one scan output, shift
  setup -34.7 ps, drc 116 markers, lvs 99 shorts, port skew 120.4 ps, IR
  2.14%, power 121.2 mW. Scan flush, `scripts/check_targets.tcl` and the
  reset check pass on them. Setting a placement estimate before the SPEF
  is read stopped `global_route -start_incremental` with EST-0104 in a
  scratch session; set after it, as from 2617017, it serves (run 19).
- Run 17 (per-unit reset copies, acd6212) was routed in ten rounds to
  3,900 violations and signed off whole on its final views straight from
  the detailed route: SIGNOFF FAIL, 22 checks pass; setup -243.3 ps at SS
  (824 endpoints, bank 3 lane match flags), shift -97.8 ps, hold -8.3 ps,
  port skew 112.2 ps, slew 4,138 pins, drc 233 markers, lvs 222 shorts, IR
  2.14%; the core reset no longer appears among failing paths. Its
  post-route repair estimated -22.5 ps and hold +5.1 ps, but the
  incremental detailed route after it counted 2,016,908 violations in its
  first round and was stopped, cause not traced (`runs/17_reset_copies.rst`).
  Scan flush and reset check pass on these views.
- Setup: sign-off on run 16 missed by 258.8 ps at SS (1,435 endpoints,
  TNS -90.3 ns), the worst path the core reset: the second staging flop
  after the synchronizer drives every clk register's synchronous reset
  through seven buffers, and `s_axis_tready` missed output setup by
  36.7 ps on the same flop. From acd6212 each unit has its own copy of that
  flop; run 17, which has them, ended global routing at -68.3 ps (TNS
  -1.30 ns, flow estimate, against -155.3 ps and -14.2 ns for run 16), the
  worst paths clock gate enables. Shift mode missed by 17.6 ps on 8
  endpoints (APB crossing registers). Run 14 missed by 174.1 ps. No layout
  meets timing at sign-off, and the final views of runs 14 and 16 come
  straight from the detailed route, without the post-route repair.
- Hold: sign-off on run 16 missed by 15.9 ps at FF on 6 endpoints in both
  modes, bank 2's row address into its macro (run 14: 4.6 ps on 4). Run
  16's hold repair after global routing worked 40 minutes on one bank
  address pin and ended with RSZ-0064.
- IR drop: met on run 16 (VDD 1.98%, VSS 2.06%) and run 14 (2.84% and
  2.07%), the routed layouts with the SRAM grid halo of c3efab7, which gave
  the rail on the edge of the banks' keep-out its vias to M5 (run 10: VSS
  3.80%).
- Clocks: clock slew at TT met on run 17 (50.4 ps) and run 16 (38.5 ps),
  after the tree's long leaves were split (from run 14). Port skew is open:
  112.2 ps at SS on run 17 and 159.1 ps on run 16, against 50 ps. On run
  18's route the flow read the 1,143 port registers 49.2 ps after the mean
  of all registers at SS (30.7 ps at FF), against 6.6 ps estimated after the
  tree, with 556 of them over 50 ps and the worst 119.1 ps
  (`runs/18_post_route.rst`). Nearly all hang on the tree's subtree of
  ungated registers, behind a chain of six delay buffers at the root. From
  074072f the clock tree stage shortens that chain until its estimate leaves
  room for the 43 ps that routing added; on run 18's tree that removes two
  buffers, which on the routed database brought the mean to +2.7 ps but left
  the worst register 70.2 ps away, because the east pass-through rank is
  clocked about 36 ps after the west one and each rank spreads over 40 to
  50 ps. On run 19 the change removed three of seven buffers; sign-off read
  port skew 73.9 ps at SS with 10 of 1,145 port registers over (the
  ingress data registers and two reset copies), 51.0 ps at TT and met at
  FF, and both pass-through ranks lie within 37.6 ps of the mean. Every scan chain starts and
  ends on an ungated flop from run 16 (20 ends borrowed, 317 to 541 flops).
- Post-route repair: `flow/post_route.tcl` repairs setup, hold, slew and
  capacitance on extracted wires between detailed routing and the final
  views. It completed for the first time on run 18. From 3305b2f the wires are
  extracted in a session of their own: in the stage's own session the
  extraction rewrote every routed wire and dropped the router's patches,
  which is why run 17's incremental route counted 2,016,908 violations in
  its first round. From 2617017 the repair estimates the nets that it makes
  or changes from their placement, under the extraction, and keeps delay
  cells, BUFx2 and xp33 gates out of electrical and setup repair; run 18's
  repair had judged its new nets as wire loads (EST-0027). Its reroute is
  still open: the incremental global route lengthens changed nets (run 19). On run 18's route the repair reached -26.0 ps (24
  endpoints) and hold +5.1 ps in its own estimate, from -240.8 ps and
  -16.0 ps, and the route of the changed nets went from 62,298 violations
  after its first round to 11,729 after the second, then stopped with
  DRT-1231 on a scan input that the change had not touched. From b64d99e
  the stage unroutes every signal net after the repair and routes it again
  from the guides. The final views of runs 14, 16 and 17 come straight
  from the detailed route (`make final_from_route`).
- Post-route reroute: three more reroutes were tried on run 19's route,
  none signed off. The global router's source shows that an incremental
  route counts every detailed wire as used tracks and releases a changed
  net's tracks only when it destroys that wire itself, which the stage
  did before it, so the changed nets went round. A full global route with
  the old guides restored for the unchanged nets (run 20) kept the changed
  nets short (WNS -164.4 ps and 829 slew pins on the stage's own
  extraction, against -471.7 ps at sign-off for run 19), but the detailed
  route left 9,887 violations after round 6. Releasing the changed nets'
  tracks (run 21) gave guides almost as short as the route stage's (6 nets
  over 50 um longer, against 104) and 30,499 violations after round 3. A
  detailed route of the changed nets alone (run 22) stopped three times
  with DRT-1231 on scan enable pins beside moved cells. The flow keeps run
  19's reroute (`runs/20_hybrid_guides.rst`, `runs/21_released_tracks.rst`,
  `runs/22_changed_nets_only.rst`). Moving the clock pins of late port
  registers ahead of the split leaf buffer put the worst port register at
  47.7 ps on run 19's route extraction (74.5 ps before), but no route
  followed, and the move is not in the flow.
- Run 16's sign-off run was complete (every check, drc on 96 of the 476
  windows) and ended SIGNOFF FAIL: slack, clocks and record failed, and
  routing, drc, lvs and electrical stayed open. Lock, size, structure,
  design, bench, placement, crossings, coverage, equivalence, rtl, grid,
  gate-level simulation, parasitics, corners, macros, power (121.5 mW at TT
  on the workload), mutants, ir, exceptions, constrained, sdc and goals
  passed. Record failed because `runs/signoff.csv` still holds run 06's
  figures: the run was made without `--record`. Slack failed on the output
  setup of `s_axis_tready`, which had no pending row, and clocks on the
  clock slew row that no longer fails; both rows are brought up to date in
  `signoff/pending`. Runs 14, 10 and 06 also ended SIGNOFF FAIL. Every miss
  stands in `signoff/pending` with its figure. The design is not signed off.
- ECO: the kit-update ECO (`make eco`, `flow/eco.tcl`,
  `scripts/kit_update.py`, `signoff/pme_eco.toml`, `scripts/check_eco.tcl`)
  reached its final views for the first time on run 19's final database
  (run 23, `runs/23_eco.rst`). It replaced all 12,052 banned instances and
  `scripts/check_eco.tcl` passes (1,345 other instances changed of 2,424
  allowed; macros, pass-through flops and pins unchanged), but its reroute
  of 21,186 changed nets took them round, and on its own extraction it
  reads WNS -3,064.3 ps, hold -1.0 ps and 4,024 router violations. Its
  sign-off was stopped before it ended, so the ECO is not signed off.
- R12: back-to-back packets of one beat run at 57% of the full rate.
- Mutant 109 (108 before 8f132e8 and 107 before acd6212 added lines) survives: a counter's clock
  gate forced open reloads the counter with its own value, so nothing at
  the ports changes, only power. Its equivalence proof ran out of time.
- Reset copies: the `core_reset` run pulses rst_n for 0.2 ns in mid-traffic
  (since e59daa6), which catches a lookup, lane or queue copy of the core
  reset held inactive. Since c2709d4 it also cuts table writes and reads in
  every bank with such pulses and repeats two segments with a one-edge
  reset in test mode, which catches the fan-out and hasher copies held
  inactive after the power-up reset (probes in a scratch build, core_reset
  run only). The bank arbiter copies and the watermark copy, held inactive
  the same way, are still caught by no bench check (the watermark probe
  fails only on an RTL assertion). By reading, not proof, neither has an
  effect at the ports: a stray arbiter command pulse dies within three
  edges and can only repeat a row write that the interface allows, and the
  watermark outputs are recomputed from inputs that are already reset.

## Using the repository

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `/opt/orfs/flow` with its ASAP7 platform, OpenROAD,
Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and Python 3.

The test command, which CI runs, is:

    make ci

It runs the model and loader tests, `signoff run signoff/pme.toml --only
lock,design,bench,mutants,coverage`, the flow through global placement with
`scripts/check_floorplan.tcl`, `signoff run --early` on the placed
database, and `scripts/reset_check.sh`, a four-state Icarus simulation of
the synthesized netlist in which no control output may be unknown after
reset. `make place` builds through detailed placement and `make check`
checks it; `make cts`, `make global_route`, `make route`, `make post_route` (repair on extracted wires) and `make final` carry on to the GDS,
`make views` writes the hand-off views, and `make signoff` rebuilds
everything and runs the full sign-off with the project's own scripts
(`scripts/check_targets.tcl`, the scan flush and the reset check).
`make congestion` routes a placed design globally to judge its congestion.
`make eco` builds the kit update and runs the ECO on the final database, and
`make eco_signoff` signs it off with `signoff/pme_eco.toml` and
`scripts/check_eco.tcl`.
`python3 model/gen_cases.py` regenerates the bench cases in `tests/cases/`.

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench |
| `model/` | reference model, table builder, case generator |
| `tests/` | model tests, generated bench cases, local cell models |
| `constraints/` | SDC by mode (`func`, `shift`) |
| `flow/` | ORFS synthesis settings and the own Tcl stages |
| `scripts/` | own checks of targets that `signoff` does not measure |
| `signoff/` | sign-off configuration and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
