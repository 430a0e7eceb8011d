# ============================================================================
# route_repair.tcl : timing repair on the extraction of the post-route
# stage's route, and further router rounds on its violations
# ============================================================================
#
# The post-route stage repairs on the extraction of the route stage and then
# routes every net again from the guides. Run 26's post-route stage, repeated
# to round 6 only (run 27), read WNS -333.2 ps on its extraction after round
# 6 and -334.6 ps after round 16, against -88.3 ps in the repair's own
# estimate: the loss is in the reroute of every net, where the changed nets
# went round, not in the late rounds. This stage repairs on the extraction
# of the route that the GDS carries, with changes that route again only
# short nets (repair_routed.tcl).

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] incremental.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] repair_routed.tcl]
define_corner_scenes

set ::clock_tree_built 1
open_stage post_route
set_wire_rc -clock -layer M5

# ---- repair and route -------------------------------------------------------
# post_route.spef is the post-route stage's extraction of its database. The
# route after the repair runs to the end of round 16, or until the router
# finds no violation: rounds 0 to 2 route the unrouted nets, and the later
# rounds rip up and route again around each violation, the 34 that the
# post-route route left among them. ROUTE_ROUNDS sets another last round.
file copy -force $build/post_route.spef $build/route_repair_start.spef
read_spef_scenes $build/route_repair_start.spef
set_port_hold_margin 15
report_repair_timing route_repair_start

set rounds 16
if {[info exists ::env(ROUTE_ROUNDS)]} { set rounds $::env(ROUTE_ROUNDS) }
repair_on_route route_repair $rounds
save_stage route_repair

# ---- timing after the repair ------------------------------------------------
extract_spef $build/route_repair.odb $platform/rcx_patterns.rules $build/route_repair.spef
constrain_design
read_spef_scenes $build/route_repair.spef
set_port_hold_margin 15
report_repair_timing route_repair
port_register_offset clk [clock_port_registers clk]
report_design_area
report_cell_usage
