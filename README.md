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

![routed layout of run 27](runs/27_final.png)

Routed layout of run 27 (run 26's route, with the repair in place of
`flow/route_repair.tcl`): the four
pattern banks along the north edge with the verify lanes in the channels
their pins face, the key and displacement macros in the south band, the
pass-through ranks in the edge columns. The route is not clean: 34 router
violations after round 16, nearly all in one region of dense logic.

The design is not signed off. Run 27's sign-off run (RTL of 5f40977,
stage scripts of 7df2f1b) met hold at SS, TT and FF in both modes and
setup at TT and FF, and missed setup by 218.8 ps at SS; routing, drc, lvs,
slew and capacitance are open. It ended SIGNOFF FAIL only because the
pending list still held the hold row, which its slack check asked to
remove; with the row gone, `--only slack` reads OPEN, and every miss that
is left is listed in `signoff/pending` (`runs/27_route_repair.rst`).

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, OCV | 1.0 GHz | missed: sign-off WNS -218.8 ps at SS in func mode (170 endpoints, TNS -6.13 ns); met at TT (+5.4 ps) and FF (+135.3 ps); shift mode met (+29.8 ps at SS) | run 27, 7df2f1b |
| Hold at FF | met | met: +4.7 ps at FF, +6.4 ps at TT, +12.0 ps at SS, in both modes | run 27, 7df2f1b |
| Throughput, workload | >= 1,980 bytes per kcycle | 1,997 | bench `workload`, CI at 337619e |
| Throughput floor, one bank | >= 250 bytes per kcycle | 250 | bench `floor`, CI at 337619e |
| Throughput condition | 2 bytes per cycle unless most lookups pass their fingerprint | missed: the full rate holds only while no bank receives more than one candidate a beat; otherwise one beat per largest bank load, 0.5 beats a cycle (1,000 bytes per kcycle) with two candidates a beat on one bank and 0.333 (667) with three, although fewer than half of the lookups pass (interface section 8). Measured 0.3334, 0.5000 and 0.2500 beats a cycle for bank loads 3 2 2 1, 2 1 1 0 and 4 2 2 0 | bench `rate` (its `bank_load` part), CI at 337619e |
| Hit latency without bank contention | <= 16 cycles | 13 | bench `latency`, CI at 337619e |
| Pass-through latency | exactly 2 cycles | 2 | bench `latency`, CI at 337619e |
| Outline | 1.6:1, 52% start | 271.94 x 170.10 um (1.599:1), 52.0% at the start, 58.6% final | run 27, 7df2f1b |
| SLVT share of instances | <= 25% | 5.4% (4,415 of 81,054 instances, `scripts/check_targets.tcl`) | run 27, 7df2f1b |
| Scan chains | <= 600 flops each | 30 chains, 317 to 544 flops, 16,025 of 16,025 scan flops chained; scan flush passes | run 27, 7df2f1b |
| Signal layers | M1 to M7, M8 and M9 power only | signals routed on M2 to M7, no signal wire on M8 or M9 | run 27, 7df2f1b |
| Static IR drop | <= 3% per rail | met: 2.58% worst rail, 16 um bumps on a 50 um pitch per rail | run 27, 7df2f1b |
| DRC | clean | open: 4 deck markers on 101 of 504 windows (M4 bends and M4 vertical spacing), 4 M4 bends on another draw (`--seed 3`, run 26, same route), 7 M2 and M3 gaps under 18 nm at short edges on the whole die (own deck), sign-off's routing check 11 of 15 rule items failing (28 violations), lvs 6 shorts, none VDD to VSS | run 27, 7df2f1b (run 26's route) |
| Cells | about 50,000, ceiling 100,000 | 66,531 synthesized from the RTL of 5f40977 (sign-off's count 66,511, 62,099 logic cells) | run 26, 5f40977 |
| Port skew at SS | <= 50 ps from the mean | met: 42.5 ps | run 27, 7df2f1b |
| Clock slew at TT | <= 60 ps | met: 42.7 ps | run 27, 7df2f1b |
| Global route overflow | none | 195 (M6 85, M4 59, M2 37) | run 26, 5f40977 |
| Detailed route | no violation | open: 34 router violations after round 16 of the post-route reroute of every net, 23 of them beside one supply via stack column (its first route: 3,216 after round 4) | run 26, 5f40977; run 27 keeps this route |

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
test, except R12. On run 27's final database and GDS, sign-off passes lock,
design, bench, coverage, mutants, gate-level simulation, size, equivalence,
rtl, structure, crossings, placement, macros, grid, power (120.1 mW at TT on
the workload), ir, parasitics, corners, sdc, constrained, exceptions, clocks
and goals, and port skew, clock slew, hold at every corner in both modes,
setup at TT and FF and setup in shift mode meet their limits. The scan flush (30 chains, 16,025 flops) and
`scripts/check_targets.tcl` pass on the same views. `make views` reads the
constraints after the tree flag and the extraction, and its SDC names a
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

- Setup: -218.8 ps at SS on 170 endpoints (TNS -6.13 ns), the worst from
  `gen_queue[1].queue.head[39]` to the read gate enable of bank 1's lane.
  The repair on the last route (`flow/route_repair.tcl`) swaps threshold
  voltages only and ends there, with 5.4% SLVT. The backlog count of rule
  5 (5f40977) added a path of about 35 cells from the hit FIFO tail tags
  through the search for the newest tag to `merge.items_hits_q` (-150.7 ps
  at sign-off in run 24). Taking the newest tag from the lanes' notices
  into a register of its own would leave a subtraction and a compare on
  it; that change has not been made.
- Post-route reroute: the post-route stage repairs on the route stage's
  extraction and then routes every net again, and the nets that its repair
  changed go round: run 26's stage, repeated to round 6 (run 27), read
  -333.2 ps after round 6 and -334.6 ps after round 16, against -88.3 ps in
  its own estimate. The incremental global route counts every detailed
  wire as used tracks and frees a changed net's tracks only when it
  destroys that wire itself. The route repair stage after it changes no
  wire, since the detailed router did not converge on the routed database
  once nets were unrouted (4,761 and 10,611 violations in the two trials of
  run 27, whose scripts stand at 3739be0 and febc117; runs 20 to 22 on run
  19's route: `runs/20_hybrid_guides.rst`, `runs/21_released_tracks.rst`,
  `runs/22_changed_nets_only.rst`, scripts at 57ec6e3, 4651d4c and
  3e027b0). None of these is in the flow, nor is the move of late port
  registers' clock pins tried in run 21.
- The flow's hold view adds 15 ps of margin to every register and SRAM
  that a port feeds, and 16 endpoints stayed under its 5 ps aim in run 27
  (worst -3.6 ps in that view) while sign-off's hold was met; the two
  views differ by that margin.
- Routing, drc and lvs: the post-route route runs to round 16 and left 34
  router violations, which run 27 keeps and which give 4 deck markers on
  the windows read, 7 short-edge gaps from the own deck, 6 shorts traced by
  lvs and 28 violations in sign-off's routing check; 1,138 slew pins and 1
  capacitance pin at SS. 23 of the 34 lie beside the supply via stack
  column under the M5 strap at x = 71.58 um, among the candidate queue
  entries, and 7 at x = 77 to 82 um, y = 73 to 81 um; curing them needs a
  placement or supply change there and a full run. A further router run on
  the post-route database (`make route_cleanup`, not part of `make final`)
  was stopped halfway through its first round and is not judged.
- ECO: the kit-update ECO (`make eco`, `flow/eco.tcl`,
  `scripts/kit_update.py`, `signoff/pme_eco.toml`, `scripts/check_eco.tcl`)
  ran on run 24's layout (run 25, `runs/25_eco.rst`), not on run 27's. Since
  552ac67 its route runs to round 16 and the repair in place of the route
  repair stage follows it; that version has not been run. Run 25 replaced all 12,374 banned
  instances and `scripts/check_eco.tcl` passes (484 changed instances of
  2,460 allowed; macros, pass-through flops and pins unchanged), but its
  reroute of 20,396 changed nets took them round as in the post-route
  stage: its repair read -111.0 ps in its own estimate and sign-off -1,137.6
  ps at SS, with 508 router violations, 52 deck markers and 74 lvs shorts.
  Its sign-off run ended SIGNOFF FAIL (22 pass); crossings failed for want
  of the core ready entry in `signoff/pme_eco.toml`, and passes alone once
  it is added. The ECO is not signed off.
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
checks it; `make cts`, `make global_route`, `make route`, `make post_route` (repair on the route stage's extracted wires, then every net routed again), `make route_repair` (repair in place on the post-route stage's extraction) and `make final` carry on to the GDS,
`make views` writes the hand-off views (one session a corner, with a check that the SDC's port delays name their reference registers), and `make signoff` rebuilds
everything and runs the full sign-off with the project's own scripts
(`scripts/check_targets.tcl`, the scan flush and the reset check).
`make congestion` routes a placed design globally to judge its congestion.
`make route_cleanup` runs the router again on the post-route database (a
trial stage, not part of `make final`).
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
