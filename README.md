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

![routed layout of run 28](runs/28_final.png)

Routed layout of run 28: the four pattern banks along the north edge with
the verify lanes in the channels their pins face, the key and displacement
macros in the south band, the pass-through ranks in the edge columns. No
cell stands beneath a column of supply via stacks, and the detailed router
left no violation.

The design is not signed off. Run 28's sign-off run (RTL of 5f40977,
stage scripts of 6a0dcbc) ended SIGNOFF OPEN with 26 checks passing,
routing, drc and lvs among them: no router violation, no deck marker on
the windows read, no short-edge gap and no short. Setup at SS (-181.2 ps;
TT, FF and shift mode met, hold met everywhere) and slew (909 pins at SS)
are open, each on its row in `signoff/pending`
(`runs/28_supply_columns.rst`). The kit-update ECO is not signed off: on
this layout (run 29) its route left 70 router violations and its stage
stopped in its repair; its last finished run (run 25, on run 24's layout, ECO
scripts of 3682d7b, recorded at 378efec) failed sign-off.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, OCV | 1.0 GHz | missed: sign-off WNS -181.2 ps at SS in func mode (30 endpoints, TNS -2.19 ns); met at TT (+67.5 ps) and FF (+212.7 ps); shift mode met (+56.5 ps at SS) | run 28, 6a0dcbc |
| Hold at FF | met | met: +5.0 ps at FF, +9.9 ps at TT, +12.6 ps at SS, in both modes | run 28, 6a0dcbc |
| Kit-update ECO | passes sign-off as the frozen layout does | open: on run 28's layout (run 29) the reroute left 70 router violations and read setup -1,223.1 ps at SS on the stage's own extraction, and the stage stopped in its repair (FLW-0093; no GDS, no sign-off); the last finished ECO (run 25, on run 24's layout) read setup -1,137.6 ps at SS (frozen layout now: -181.2 ps), -551.6 ps at TT, -390.5 ps at FF, hold -9.6 ps at FF, 508 router violations, 52 deck markers, 74 lvs shorts | runs 29 (fe81622, stopped) and 25 (378efec) |
| Throughput, workload | >= 1,980 bytes per kcycle | 1,997 | bench `workload`, CI at 337619e |
| Throughput floor, one bank | >= 250 bytes per kcycle | 250 | bench `floor`, CI at 337619e |
| Throughput condition | 2 bytes per cycle unless most lookups pass their fingerprint | missed: the full rate holds only while no bank receives more than one candidate a beat; otherwise one beat per largest bank load, 0.5 beats a cycle (1,000 bytes per kcycle) with two candidates a beat on one bank and 0.333 (667) with three, although fewer than half of the lookups pass (interface section 8). Measured 0.3334, 0.5000 and 0.2500 beats a cycle for bank loads 3 2 2 1, 2 1 1 0 and 4 2 2 0 | bench `rate` (its `bank_load` part), CI at 337619e |
| Hit latency without bank contention | <= 16 cycles | 13 | bench `latency`, CI at 337619e |
| Pass-through latency | exactly 2 cycles | 2 | bench `latency`, CI at 337619e |
| Outline | 1.6:1, 52% start | 271.94 x 170.10 um (1.599:1), 52.0% at the start, 58.6% final | run 28, 6a0dcbc |
| SLVT share of instances | <= 25% | 5.2% (4,226 of 80,876 instances, `scripts/check_targets.tcl`) | run 28, 6a0dcbc |
| Scan chains | <= 600 flops each | 30 chains, 317 to 544 flops, 16,025 of 16,025 scan flops chained; scan flush passes | run 28, 6a0dcbc |
| Signal layers | M1 to M7, M8 and M9 power only | signals routed on M2 to M7, no signal wire on M8 or M9 | run 28, 6a0dcbc |
| Static IR drop | <= 3% per rail | met: 2.75% worst rail (VDD; VSS 2.12%), 16 um bumps on a 50 um pitch per rail | run 28, 6a0dcbc |
| DRC | clean | met on what sign-off reads: no marker of the flow's deck on 101 of the die's 504 windows, no M2 or M3 gap under 18 nm at short edges on the whole die (own deck), sign-off's routing check clean (0 violations, opens or shorts), lvs 0 shorts and 0 opens; two more draws (`--seed 3`, `--seed 4`) of 101 windows each also have no marker, and the three draws hold 204 distinct windows; the other 300 were not read | run 28, 6a0dcbc |
| Cells | about 50,000, ceiling 100,000 | 66,531 synthesized from the RTL of 5f40977 (sign-off's count 66,511) | run 28, 5f40977 |
| Port skew at SS | <= 50 ps from the mean | met: 42.1 ps (55.3 ps before the route repair's two clock buffer swaps) | run 28, 6a0dcbc |
| Clock slew at TT | <= 60 ps | met: 37.4 ps | run 28, 6a0dcbc |
| Global route overflow | none | 228 (M6 102, M4 77, M2 35), 106 of it over and beside displacement macro `gen_group[2].gen_offset[0]` under bank 1 | run 28, fe81622 |
| Detailed route | no violation | met: none after round 14 of the post-route reroute of every net (its first route: 2,701 after round 4) | run 28, fe81622 |

## What is closed and what is open

The RTL is frozen at commit 4e0fb96. A later RTL change needs a reason from a
report, a review or a failing test, and is listed here with it.

| Commit | Change | Reason |
|---|---|---|
| 4ea6a32 | a pattern read is captured one cycle later, two cycles after the lanes load the row, with an assertion that the row is unchanged in the cycle before its capture (a two-cycle path in `constraints/pme_func.sdc`) | sign-off's slack check: setup missed by 521.6 ps at SS on the 4:1 row select from the four lanes into the register block (run 06, `runs/06_first_gds.rst`) |
| acd6212 | the core reset's second staging flop has one copy per unit (38 DFFHQNx1 cells instantiated in `pme_reset_sync`), each driving only its unit's registers | run 16's global route report: worst path -155.3 ps from the single staging flop `core_reset_sync.staged_n[1]` through seven buffers (878 ps) to `gen_queue[5].queue.write_pointer[5]` (`runs/16_spread_placement.rst`) |
| 8f132e8 | the core register block takes no request and captures no table row while in reset, and its response error has no reset, so the error and data that the APB side can still finish on belong to one answer (R18) | bench run `core_reset`: a table read cut by a 0.2 ns rst_n pulse 26 ns into the access ended without PSLVERR and loaded TBL_DATA0 with 0, in every bank and for the displacement and key tables (6 failures before the fix, from the bench segment of 7778b06). Run 19 is the first layout with this change |
| f1b3489, 5f40977 | the APB slave sees the core reset only through the core's ready level, which the core sets again only after reading back the slave's view of it low and the request low; the slave's own rst_n synchronizer and the core's after-reset error answer are gone, and the slave checks that the response is unchanged while its synchronized acknowledge is high | bench run `core_reset` (its `reset_window` part) on da80ea2: after a 0.2 to 0.6 ns rst_n pulse 3 to 8 ns into a CLEAR's setup phase, the next displacement write ended OKAY but its row read back 0, and a CTRL write of 1 was lost; a HASH_MIX read cut 4.6 to 5.6 ns before its capture ended with PSLVERR on the core's after-reset answer (46 failures) |
| f1b3489 | the RTL assertions hold only with scan_en low | bench run `tables` (its shift part) on da80ea2: the assertion at `pme_verify_lane.sv:205` fired within three cycles of shift mode |
| 5f40977 | backlog rule 5 counts the hit FIFOs as the smaller of their entries and one record a beat over their tag span plus two | bench run `rate` (its `bank_load` part) on da80ea2: 0.2766, 0.4377 and 0.2318 beats a cycle for bank loads 3 2 2 1, 2 1 1 0 and 4 2 2 0, against 0.3333, 0.5 and 0.25 |
| 7029796 | hit FIFO read pointers derived from the second pointers, constant candidate mask bits tied at the queue head, register state machine kept in its written encoding | sign-off's `rtl` check found 380 registers whose next states it could not match to the RTL, because synthesis had merged, removed or recoded them (run 05, `runs/05_pin_access.rst`) |

Closed: the RTL of every unit at full size passes all twelve bench runs, the
mutation check (every mutant caught but 109, below), coverage (99% of lines
and 98% of branches) and the four-state reset check on the synthesized
netlist. Every finding of both design reviews (R1 to R18) has its fix and
test, except R12. On run 28's final database and GDS, sign-off passes
lock, size, structure, design, crossings, placement, equiv, coverage,
bench, lvs, grid, parasitics, corners, rtl, macros, power (120.3 mW at TT
on the workload), exceptions, clocks, constrained, sdc, gatesim, ir,
routing, drc, mutants and goals, and port skew, clock slew, hold at every
corner in both modes, setup at TT and FF and setup in shift mode meet
their limits. The scan flush (30 chains, 16,025 flops) and
`scripts/check_targets.tcl` pass on the same database. `make views` reads
the constraints after the tree flag and the extraction, and its SDC names a
reference register for all 2,474 port delays (`scripts/check_port_delays.py`;
the order of da80ea2 gave none).

The flow's DRC deck, which sign-off's drc check runs on a draw of a fifth
of the die's windows, drops every M1 to M3 spacing marker that touches an
edge of 36 nm or less, so a gap under 18 nm at a line end, a jog or a via
landing is not reported as M*.S.1, and where the other edge is longer than
36 nm no other rule of the deck reports it either. `signoff/rules/short_edges.drc` measures
those gaps on the whole GDS and sign-off runs it in the same check
(`decks.own`, items `own/short_edges/*`); `tests/test_short_edges.py` holds
it to hand-written cases. The rest of the deck's rules are read on the
drawn windows only (101 of 504 a draw).

Open:

- Setup: -181.2 ps at SS on 30 endpoints (TNS -2.19 ns), the worst from
  `gen_bank[2].lane.compare_valid` to the clock gate enables of hit FIFO
  0's entries (`merge.g_hit_fifo[0].g_entry[*].u_entry_gate`). The repair
  on the last route (`flow/route_repair.tcl`) swaps threshold voltages
  only and ends there, with 5.2% SLVT. The backlog count of rule
  5 (5f40977) added a path of about 35 cells from the hit FIFO tail tags
  through the search for the newest tag to `merge.items_hits_q` (-150.7 ps
  at sign-off in run 24). Taking the newest tag from the lanes' notices
  into a register of its own would leave a subtraction and a compare on
  it; that change has not been made.
- Post-route reroute: the post-route stage repairs on the route stage's
  extraction (-82.0 ps in its own estimate in run 28) and then routes every
  net again, and the nets that its repair changed go round: run 28's stage
  read -278.7 ps (TNS -71.04 ns) on its extraction after the route, which
  the route repair stage brings to -181.2 ps. The route repair stage
  changes no wire, since the detailed router did not converge on a routed
  database once nets were unrouted (4,761 and 10,611 violations in the two
  trials of run 27, whose scripts stand at 3739be0 and febc117; runs 20 to
  22 on run 19's route: `runs/20_hybrid_guides.rst`,
  `runs/21_released_tracks.rst`, `runs/22_changed_nets_only.rst`, scripts
  at 57ec6e3, 4651d4c and 3e027b0). None of these is in the flow, nor is
  the move of late port registers' clock pins tried in run 21.
- The flow's hold view adds 15 ps of margin to every register and SRAM
  that a port feeds; run 28's route repair left 4 endpoints under its 5 ps
  aim in that view after its last round, while sign-off's hold was met;
  the two views differ by that margin.
- Slew: 909 pins over the 0.32 ns limit at SS (624 at TT, 587 at FF), the
  worst `fanout.lane_history0[240]` D at 1.15 ns, on nets that the
  post-route reroute took on detours.
- DRC windows: sign-off's drc check runs the flow's deck on 101 of the
  die's 504 windows; two more draws (`--seed 3` and `--seed 4`) found no
  marker either, and the three hold 204 distinct windows, so 300 windows
  have not been read.
  The own deck (`short_edges.drc`) and the
  router's own check cover the whole die.
- `make check` on the placed database fails two hold buffer room items:
  beside displacement macros `gen_group[0].gen_offset[1]` and
  `gen_group[1].gen_offset[0]` it counts 7.9 and 4.7 um2 free against 8.5,
  since the cells moved off the supply via stack columns and one column
  (x = 39.12 um) lies in the second band. Hold was met at sign-off.
- Global route overflow: 228 after the tree, 106 of it in horizontal
  demand over displacement macro `gen_group[2].gen_offset[0]` (only M6
  crosses it) and in the 6 um gap between it and bank 1. The detailed
  router cleared it; the floorplan there is unchanged.
- ECO: the kit-update ECO (`make eco`, `flow/eco.tcl`,
  `scripts/kit_update.py`, `signoff/pme_eco.toml`, `scripts/check_eco.tcl`)
  is not signed off. On run 28's layout (run 29, `runs/29_eco.rst`, ECO
  scripts of fe81622) it replaced all 12,379 banned instances, and its
  reroute of every net to round 16 left 70 router violations, 33 of them at
  x = 71.6 to 73.3 um, y = 52.5 to 55.9 um in the band under bank 1, and
  read setup -1,223.1 ps and hold -15.8 ps at SS on its own extraction
  (the repair had estimated -105.8 ps before the reroute); its repair in
  place stayed at -911.0 ps in its own estimate and then stopped on its
  own check (FLW-0093: `_062265_`, an AOI22xp33, had changed other than
  by a swap of flavour in place), so the ECO has no GDS and no sign-off on
  this layout. The last finished ECO is run 25 (`runs/25_eco.rst`,
  recorded at 378efec), on run 24's layout with the ECO scripts of 3682d7b: it
  replaced all 12,374 banned instances and `scripts/check_eco.tcl` passes
  (484 changed instances of 2,460 allowed; macros, pass-through flops and
  pins unchanged), but sign-off read -1,137.6 ps at SS (1,825 endpoints),
  -551.6 ps at TT and -390.5 ps at FF, hold -9.6 ps at FF on 12 endpoints
  in both modes, 508 router violations, 52 deck markers and 74 lvs shorts.
  `flow/eco.tcl` has no port skew repair (`flow/port_skew.tcl`).
- Throughput condition: narrower than the requirement's, as listed in the
  targets table. R12: back-to-back packets of one beat run at 57% of the
  full rate.
- Mutant 109 survives: a counter's clock gate forced open reloads the
  counter with its own value, so nothing at the ports changes, only power.
  Its equivalence proof ran out of time.
- The `bank_load` segment that catches a bank arbiter whose grant ignores
  which bank the other heads want passes by one cycle (a hit of 15 cycles
  against the limit of 16, 17 with the fault), so a change that leaves a
  larger backlog could fail it without a bug.
- The bench models the slave's view of the core ready level by an early
  and a late bound, and allows both outcomes of a core access between them.
- Reset copies: the bank arbiter copies and the watermark copy of the core
  reset, held inactive, are caught by no bench check (the watermark probe
  fails only on an RTL assertion). By reading, not proof, neither has an
  effect at the ports.
- `scripts/reset_check.sh` maps LVT cells onto the kit's RVT models but not
  SLVT cells, so it runs on the synthesized netlist only.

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
checks it; `make cts`, `make global_route`, `make route`, `make post_route` (repair on the route stage's extracted wires, then every net routed again), `make route_repair` (repair in place on the post-route stage's extraction, with the port registers' clock buffers) and `make final` carry on to the GDS,
`make views` writes the hand-off views (one session a corner, with a check that the SDC's port delays name their reference registers), and `make signoff` rebuilds
everything and runs the full sign-off with the project's own scripts
(`scripts/check_targets.tcl`, the scan flush and the reset check).
`make congestion` routes a placed design globally to judge its congestion.
`make route_cleanup` runs the router again on the post-route database (a
trial stage of 5f2abd4, outside `make final` and CI; run 28's post-route
route, which left no violation, does not need it).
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
| `signoff/` | sign-off configuration, the own deck (`rules/`) and the locked limits |
| `doc/` | specification, interface, design review |
| `runs/` | run table and run records |
