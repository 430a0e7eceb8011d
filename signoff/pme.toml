# ============================================================================
# pme.toml : sign-off configuration of level pme
# ============================================================================

include = "signoff/pme.limits.toml"
design  = "design.json"
patience = 4

# A run can judge another build folder with -D build=FOLDER.
[vars]
build = "build/pme"

[files]
synth = "$build/synth/1_2_yosys.v"
odb   = "$build/final.odb"
gds   = "$build/final.gds"

# ---- macros -----------------------------------------------------------------
[[macro]]
name = "fakeram7_64x21"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_256x256"

# ---- own deck ---------------------------------------------------------------
# The flow's deck drops M1 to M3 spacing markers that touch an edge of 36 nm
# or less; this deck measures those gaps on the whole GDS.
[decks]
own = ["signoff/rules/short_edges.drc"]

# ---- modes ------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/pme_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pme_shift.sdc"]

# ---- scan -------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and chains stitched after synthesis"

# ---- power ------------------------------------------------------------------
[power]
workload = "test=workload"
from_ns  = "traffic_start_ns"
to_ns    = "traffic_end_ns"

# The chip's bumps land on the M9 straps, each rail on a 50 um grid, so every
# fourth strap of a rail is fed. VDD straps are centred at x = 8.28 + 12.5 k
# and VSS straps at 5.08 + 12.5 k. The VDD rows stand at y = 10 + 50 k and
# the VSS rows half a pitch above them, which puts a row of each rail within
# 35 um of the north and south edges. Each bump is a 16 um pad, which meets its strap
# at five points 4 um apart, one line a bump.
sources.VDD = [
    ["M9",   8.28,   2.0], ["M9",   8.28,   6.0], ["M9",   8.28,  10.0], ["M9",   8.28,  14.0], ["M9",   8.28,  18.0],
    ["M9",  58.28,   2.0], ["M9",  58.28,   6.0], ["M9",  58.28,  10.0], ["M9",  58.28,  14.0], ["M9",  58.28,  18.0],
    ["M9", 108.28,   2.0], ["M9", 108.28,   6.0], ["M9", 108.28,  10.0], ["M9", 108.28,  14.0], ["M9", 108.28,  18.0],
    ["M9", 158.28,   2.0], ["M9", 158.28,   6.0], ["M9", 158.28,  10.0], ["M9", 158.28,  14.0], ["M9", 158.28,  18.0],
    ["M9", 208.28,   2.0], ["M9", 208.28,   6.0], ["M9", 208.28,  10.0], ["M9", 208.28,  14.0], ["M9", 208.28,  18.0],
    ["M9", 258.28,   2.0], ["M9", 258.28,   6.0], ["M9", 258.28,  10.0], ["M9", 258.28,  14.0], ["M9", 258.28,  18.0],
    ["M9",   8.28,  52.0], ["M9",   8.28,  56.0], ["M9",   8.28,  60.0], ["M9",   8.28,  64.0], ["M9",   8.28,  68.0],
    ["M9",  58.28,  52.0], ["M9",  58.28,  56.0], ["M9",  58.28,  60.0], ["M9",  58.28,  64.0], ["M9",  58.28,  68.0],
    ["M9", 108.28,  52.0], ["M9", 108.28,  56.0], ["M9", 108.28,  60.0], ["M9", 108.28,  64.0], ["M9", 108.28,  68.0],
    ["M9", 158.28,  52.0], ["M9", 158.28,  56.0], ["M9", 158.28,  60.0], ["M9", 158.28,  64.0], ["M9", 158.28,  68.0],
    ["M9", 208.28,  52.0], ["M9", 208.28,  56.0], ["M9", 208.28,  60.0], ["M9", 208.28,  64.0], ["M9", 208.28,  68.0],
    ["M9", 258.28,  52.0], ["M9", 258.28,  56.0], ["M9", 258.28,  60.0], ["M9", 258.28,  64.0], ["M9", 258.28,  68.0],
    ["M9",   8.28, 102.0], ["M9",   8.28, 106.0], ["M9",   8.28, 110.0], ["M9",   8.28, 114.0], ["M9",   8.28, 118.0],
    ["M9",  58.28, 102.0], ["M9",  58.28, 106.0], ["M9",  58.28, 110.0], ["M9",  58.28, 114.0], ["M9",  58.28, 118.0],
    ["M9", 108.28, 102.0], ["M9", 108.28, 106.0], ["M9", 108.28, 110.0], ["M9", 108.28, 114.0], ["M9", 108.28, 118.0],
    ["M9", 158.28, 102.0], ["M9", 158.28, 106.0], ["M9", 158.28, 110.0], ["M9", 158.28, 114.0], ["M9", 158.28, 118.0],
    ["M9", 208.28, 102.0], ["M9", 208.28, 106.0], ["M9", 208.28, 110.0], ["M9", 208.28, 114.0], ["M9", 208.28, 118.0],
    ["M9", 258.28, 102.0], ["M9", 258.28, 106.0], ["M9", 258.28, 110.0], ["M9", 258.28, 114.0], ["M9", 258.28, 118.0],
    ["M9",   8.28, 152.0], ["M9",   8.28, 156.0], ["M9",   8.28, 160.0], ["M9",   8.28, 164.0], ["M9",   8.28, 168.0],
    ["M9",  58.28, 152.0], ["M9",  58.28, 156.0], ["M9",  58.28, 160.0], ["M9",  58.28, 164.0], ["M9",  58.28, 168.0],
    ["M9", 108.28, 152.0], ["M9", 108.28, 156.0], ["M9", 108.28, 160.0], ["M9", 108.28, 164.0], ["M9", 108.28, 168.0],
    ["M9", 158.28, 152.0], ["M9", 158.28, 156.0], ["M9", 158.28, 160.0], ["M9", 158.28, 164.0], ["M9", 158.28, 168.0],
    ["M9", 208.28, 152.0], ["M9", 208.28, 156.0], ["M9", 208.28, 160.0], ["M9", 208.28, 164.0], ["M9", 208.28, 168.0],
    ["M9", 258.28, 152.0], ["M9", 258.28, 156.0], ["M9", 258.28, 160.0], ["M9", 258.28, 164.0], ["M9", 258.28, 168.0],
]
sources.VSS = [
    ["M9",  30.08,  27.0], ["M9",  30.08,  31.0], ["M9",  30.08,  35.0], ["M9",  30.08,  39.0], ["M9",  30.08,  43.0],
    ["M9",  80.08,  27.0], ["M9",  80.08,  31.0], ["M9",  80.08,  35.0], ["M9",  80.08,  39.0], ["M9",  80.08,  43.0],
    ["M9", 130.08,  27.0], ["M9", 130.08,  31.0], ["M9", 130.08,  35.0], ["M9", 130.08,  39.0], ["M9", 130.08,  43.0],
    ["M9", 180.08,  27.0], ["M9", 180.08,  31.0], ["M9", 180.08,  35.0], ["M9", 180.08,  39.0], ["M9", 180.08,  43.0],
    ["M9", 230.08,  27.0], ["M9", 230.08,  31.0], ["M9", 230.08,  35.0], ["M9", 230.08,  39.0], ["M9", 230.08,  43.0],
    ["M9",  30.08,  77.0], ["M9",  30.08,  81.0], ["M9",  30.08,  85.0], ["M9",  30.08,  89.0], ["M9",  30.08,  93.0],
    ["M9",  80.08,  77.0], ["M9",  80.08,  81.0], ["M9",  80.08,  85.0], ["M9",  80.08,  89.0], ["M9",  80.08,  93.0],
    ["M9", 130.08,  77.0], ["M9", 130.08,  81.0], ["M9", 130.08,  85.0], ["M9", 130.08,  89.0], ["M9", 130.08,  93.0],
    ["M9", 180.08,  77.0], ["M9", 180.08,  81.0], ["M9", 180.08,  85.0], ["M9", 180.08,  89.0], ["M9", 180.08,  93.0],
    ["M9", 230.08,  77.0], ["M9", 230.08,  81.0], ["M9", 230.08,  85.0], ["M9", 230.08,  89.0], ["M9", 230.08,  93.0],
    ["M9",  30.08, 127.0], ["M9",  30.08, 131.0], ["M9",  30.08, 135.0], ["M9",  30.08, 139.0], ["M9",  30.08, 143.0],
    ["M9",  80.08, 127.0], ["M9",  80.08, 131.0], ["M9",  80.08, 135.0], ["M9",  80.08, 139.0], ["M9",  80.08, 143.0],
    ["M9", 130.08, 127.0], ["M9", 130.08, 131.0], ["M9", 130.08, 135.0], ["M9", 130.08, 139.0], ["M9", 130.08, 143.0],
    ["M9", 180.08, 127.0], ["M9", 180.08, 131.0], ["M9", 180.08, 135.0], ["M9", 180.08, 139.0], ["M9", 180.08, 143.0],
    ["M9", 230.08, 127.0], ["M9", 230.08, 131.0], ["M9", 230.08, 135.0], ["M9", 230.08, 139.0], ["M9", 230.08, 143.0],
]

# ---- clock-domain crossings -------------------------------------------------
[[crossing]]
scheme = "synchroniser"
from   = ["apb.request", "regs.acknowledge"]
reason = "four-phase request and acknowledge of APB core accesses, two pme_sync flops each"

[[crossing]]
scheme = "synchroniser"
from   = ["regs.core_ready", "apb.core_ready_synchronizer.sync_out"]
reason = "core ready level to the APB slave and the slave's view of it back to the core, two pme_sync flops each"

[[crossing]]
scheme = "qualified"
from   = ["apb.request_word", "apb.request_write", "apb.request_data", "apb.gen_data[*].stored"]
reason = "command word, write data and TBL_DATA are held while the request is high"

[[crossing]]
scheme = "qualified"
from   = ["regs.response_error", "regs.response_low", "regs.response_high"]
reason = "the response is held while the acknowledge is high"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asserted asynchronously and released through the two-stage pme_reset_sync"

# ---- structure --------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "s_axis_tkeep[0]"]
reason = "registers are word-aligned, and byte 0 of a beat is always present"
