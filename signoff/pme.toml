# ============================================================================
# pme.toml : sign-off configuration of level pme
# ============================================================================

include = "signoff/pme.limits.toml"
design  = "design.json"
patience = 4

[files]
synth = "build/pme/synth/1_2_yosys.v"
odb   = "build/pme/final.odb"
gds   = "build/pme/final.gds"

# ---- macros -----------------------------------------------------------------
[[macro]]
name = "fakeram7_64x21"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_256x256"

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
