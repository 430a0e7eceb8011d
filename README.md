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

![routed layout of run 06](runs/06_final.png)

Routed layout of run 06: the four pattern banks along the north edge with the
verify lanes in the channels their pins face, the key and displacement
macros in the south band. The design is routed but not clean. Run 08 moved
each displacement macro off its key macro to the top of the channel that the
key macro faces (`runs/08_floorplan.png`), and has no detailed route yet.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, OCV | 1.0 GHz | sign-off WNS -521.6 ps at SS in func mode (1,576 endpoints, TNS -153.1 ns), with no setup repair after global routing | run 06, 222ec3d |
| Core clock at SS, flow estimate | 1.0 GHz | WNS -88.1 ps, TNS -10.5 ns, 138 endpoints after global routing and repair, not signed off | run 08, 6299fa5 |
| Hold at FF | met | sign-off -11.1 ps at FF (8 endpoints) | run 06, 222ec3d |
| Throughput, workload | >= 1,980 bytes per kcycle | 1,997 | bench `workload`, CI at 6299fa5 |
| Throughput floor, one bank | >= 250 bytes per kcycle | 250 | bench `floor`, CI at 6299fa5 |
| Hit latency without bank contention | <= 16 cycles | 13 | bench `latency`, CI at 6299fa5 |
| Pass-through latency | exactly 2 cycles | 2 | bench `latency`, CI at 6299fa5 |
| Outline | 1.6:1, 52% start | 271.84 x 169.83 um, 52.0% | run 06, 222ec3d |
| SLVT share of instances | <= 25% | 2.4% (1,954 of 82,123 cells, taps and fill left out) | run 06, 222ec3d |
| Scan chains | <= 600 flops each | 30 chains, 317 to 539 flops | run 06, 222ec3d |
| Signal layers | M1 to M7, M8 and M9 power only | signals routed on M2 to M7, no signal wire on M8 or M9 | run 06, 222ec3d |
| Static IR drop | <= 3% per rail | VDD 4.70%, VSS 5.90%, bumps on a 50 um pitch per rail | run 06, 222ec3d |
| DRC | clean | 58,987 violations left by the detailed router; the kit's deck fails 17 of 20 rule groups in the GDS | run 06, 222ec3d |
| Cells | about 50,000, ceiling 100,000 | 67,155 synthesized, 89,080 after routing (without fill); 67,300 synthesized in run 08 | run 06, 222ec3d; run 08, 6299fa5 |
| Global route overflow | none | 6,098 (7,641 in run 06) | run 08, 6299fa5 |

## What is closed and what is open

The RTL is frozen at commit 4e0fb96. A later RTL change needs a reason from a
report, a review or a failing test, and is listed here with it.

| Commit | Change | Reason |
|---|---|---|
| 4ea6a32 | a pattern read is captured one cycle later, two cycles after the lanes load the row, with an assertion that the row is unchanged in the cycle before its capture (a two-cycle path in `constraints/pme_func.sdc`) | sign-off's slack check: setup missed by 521.6 ps at SS on the 4:1 row select from the four lanes into the register block (run 06, `runs/06_first_gds.rst`) |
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
corners and power. The scan flush passes on the final netlist (30 chains,
15,926 flops), and `scripts/check_targets.tcl` passes on the final database.

Open:

- Routing: run 06 reached GDS with a global route overflow of 7,641 (M4, M6
  and M2, most of it in the south band over the key macros of group 3) and a
  detailed route stopped after round 2 with 58,987 router violations.
  Sign-off's routing (53,109 rule violations), DRC, LVS (692 shorts) and
  electrical checks fail on it. Run 08 moved the displacement macros off the
  key macro columns and held the hashers and window copies in the middle,
  which brought the overflow to 6,098, still over the group 3 columns
  (`runs/07_global_route.rst`, `runs/08_global_route.rst`). The south band
  needs a floorplan in which the lookups do not sit behind a macro column
  from the middle before the detailed router can finish.
- Setup: the pattern row capture now has two cycles (commit 4ea6a32), so the
  521.6 ps miss of run 06 has no path left. In run 08, repair after global
  routing left WNS at -88.1 ps on 138 endpoints, most of them clock gate
  enables in the lanes and the merge. No layout has been signed off since.
- Hold: 8 endpoints missed by up to 11.1 ps at FF in run 06. Run 08's hold
  repair after global routing with 15 ps in hand repeated passes without
  gain and was stopped; the margin is now 10 ps.
- Shift mode: run 06 timed paths from rst_n to apb_pslverr and to the merge.
  The shift constraints now hold both resets inactive, as the tester does
  while shifting; sign-off's sdc, constrained and exceptions checks pass with
  them (on run 08's placed database), but no routed layout has been timed
  with them yet.
- IR drop: 4.70% on VDD and 5.90% on VSS against 3% in run 06, fed at single
  points. The upper straps now stand at half their pitch (M7 5.4 um, M8 and
  M9 12.5 um), each bump is a 16 um pad, and the bump rows reach both edges.
  Run 06's layout with the new bump model read 3.03% and 3.83% (own
  scratch run of sign-off's IR script, `runs/08_global_route.rst`); the new
  grid has no sign-off figure yet, since run 08 was not routed.
- Clocks: port skew up to 69.5 ps against 50 ps on pass-through rank 1, and
  clock slew up to 111.7 ps against 60 ps on 66 pins at TT (run 06).
- Run 06's full sign-off run ended SIGNOFF FAIL (21 checks passed; routing,
  IR drop, DRC, LVS, slack, clocks and electrical failed, `runs/signoff.csv`).
  Every miss stands in `signoff/pending` with its figure. The design is not
  signed off.
- R12: back-to-back packets of one beat run at 57% of the full rate.
- Mutant 107 survives: a counter's clock gate forced open reloads the
  counter with its own value, so nothing at the ports changes, only power.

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
checks it; `make cts`, `make global_route`, `make route` and `make final` carry on to the GDS,
`make views` writes the hand-off views, and `make signoff` rebuilds
everything and runs the full sign-off with the project's own scripts
(`scripts/check_targets.tcl`, the scan flush and the reset check).
`make congestion` routes a placed design globally to judge its congestion.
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
