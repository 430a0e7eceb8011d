# Eunice-PME

Eunice-PME is a perfect-hash multi-string match engine for a network security
processor, in ASAP7 at 1.0 GHz. It scans a packet stream of 2 bytes a cycle
(AXI4-Stream, 16 bits) for up to 1,024 patterns of 4 to 32 bytes, verifies
every hash candidate byte by byte against the stream history, and reports
each match in stream order on a 32-bit hit stream. A 520-bit parser-to-flow-engine
bus crosses the block in exactly two cycles. Tables are loaded over APB.
The block is one flat level, `pme` (top module `pme_top`), with 20 SRAM
macros: eight 64x21 displacement tables, eight 256x32 key tables and four
256x256 pattern banks.

![placement of run 01](runs/01_first_placement.png)

Placement density of run 01: the four pattern banks along the north edge,
the key and displacement macros in the south band.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Core clock at SS, 0.63 V, 100 C, OCV | 1.0 GHz | WNS +3.5 ps after detailed placement (estimated wires) | run 01, a6ea726 |
| Hold at FF | met | +5.4 ps after the clock tree (estimated wires, 24-chain netlist) | run 02 |
| Throughput, workload | >= 1,980 bytes per kcycle | 1,997 | bench `workload`, 8244a43 |
| Throughput floor, one bank | >= 250 bytes per kcycle | 250 | bench `floor`, 8244a43 |
| Hit latency without bank contention | <= 16 cycles | 20 (open, see below) | bench `latency`, 8244a43 |
| Pass-through latency | exactly 2 cycles | 2 | bench `latency`, 8244a43 |
| Outline | 1.6:1, 52% start | 270.05 x 168.75 um, 52.0% | run 01, a6ea726 |
| SLVT share of instances | <= 25% | 0.03% (17 of 67,190) | run 01, a6ea726 |
| Scan chains | <= 600 flops each | 30 in the RTL (<= 550 each); run 02 stitched the older 24-port netlist at 685 | run 02 |
| Signal layers | M1 to M7, M8 and M9 power only | M2 to M7 set in the flow | run 01 |
| Static IR drop | <= 3% per rail | not yet analysed | |
| Cells | about 50,000, ceiling 100,000 | 62,087 synthesized | run 01 |

## What is closed and what is open

Closed: the RTL of every unit at full size passes all twelve bench runs,
coverage and the mutation check on the RTL; the placed design meets the
core clock at SS with estimated wires and passes the floorplan check and
sign-off's early run.

Open:

- Hit latency: 20 cycles on a run of one byte value matched by patterns in
  all four key groups, where more than two hits a beat arrive for several
  beats and the hit stream (two hits a record, one record a cycle) sets the
  rate; 17 cycles for eight hits in one beat whose first hit needs a long
  step. Where no more than two hits a beat arrive the measured latency is
  13 to 15 cycles. The limit of 16 is not met in those cases (design
  review R11).
- Routing: run 02 built the clock tree (setup met at SS, hold at FF, but
  241 ps of clk skew between the pattern banks and the queue flops) and
  stopped at global routing with an overflow of 72,321, almost all on the
  horizontal layers M2, M4 and M6 while M5 and M7 stay almost empty. The
  floorplan and the tree are the next work.
- Detailed routing, GDS, IR drop, DRC, LVS, the scan flush on a final
  netlist and the full sign-off run have not been run. The design is not
  signed off.
- Mutants 22 and 31 survive: they change only s_axis_tready timing under
  a backlog of records and a grant's timing under contention, which the
  interface does not specify at the ports; mutant 107 changes no output
  (a counter's clock gate forced open reloads the same value).

## Using the repository

The project needs the installed `signoff` command (the project's sign-off),
OpenROAD-flow-scripts in `/opt/orfs/flow` with its ASAP7 platform, OpenROAD,
Yosys (with `read_slang`), Verilator, Icarus Verilog, KLayout and Python 3.

The test command, which CI runs, is:

    make ci

It runs the model and loader tests, `signoff run signoff/pme.toml --only
lock,design,bench,mutants`, the flow through global placement with
`scripts/check_floorplan.tcl`, `signoff run --early` on the placed
database, and `scripts/reset_check.sh`, a four-state Icarus simulation of
the synthesized netlist in which no control output may be unknown after
reset. `make place` builds through detailed placement and `make check`
checks it; `make cts`, `make route` and `make final` carry on to the GDS
(run 02 reached global routing). `python3 model/gen_cases.py` regenerates the bench cases in
`tests/cases/`.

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
