# ============================================================================
# route_repair.tcl : timing repair in place on the extraction of the
# post-route stage's route
# ============================================================================
#
# The post-route stage repairs on the extraction of the route stage and then
# routes every net again from the guides. Run 26's post-route stage, repeated
# to round 6 only (run 27), read WNS -333.2 ps on its extraction after round
# 6 and -334.6 ps after round 16, against -88.3 ps in the repair's own
# estimate: the loss is in the reroute of every net, where the changed nets
# went round, not in the late rounds. This stage repairs on the extraction
# of the route that the GDS carries, by swaps of threshold voltage that
# change no wire (repair_routed.tcl), so the extraction it times stays the
# GDS's.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] incremental.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] repair_routed.tcl]
source [file join [file dirname [info script]] port_skew.tcl]
define_corner_scenes

set ::clock_tree_built 1
open_stage post_route
set_wire_rc -clock -layer M5

# post_route.spef is the post-route stage's extraction of its database.
read_spef_scenes $build/post_route.spef
set_port_hold_margin 15
report_repair_timing route_repair_start
set swaps [repair_in_place route_repair]
# Late port registers take faster clock buffers (port_skew.tcl), 5 ps inside
# sign-off's 50 ps.
set swaps [dict merge $swaps [repair_port_skew clk 45 16 4]]
write_swapped $build/post_route.odb $swaps $build/route_repair.odb

# ---- timing of the saved database -------------------------------------------
# This session holds the same cells; the extraction of the saved database
# gives every net its wires again.
extract_spef $build/route_repair.odb $platform/rcx_patterns.rules $build/route_repair.spef
constrain_design
read_spef_scenes $build/route_repair.spef
set_port_hold_margin 15
report_repair_timing route_repair
port_register_offset clk [clock_port_registers clk]
report_design_area
report_cell_usage
