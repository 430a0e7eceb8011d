# ============================================================================
# route_repair.tcl : timing repair on the extraction of the post-route
# stage's route, with only the changed nets routed again
# ============================================================================
#
# The post-route stage repairs on the extraction of the route stage and then
# routes every net again, so its repair is judged on wires that the GDS does
# not carry. This stage repairs on the extraction of that last route and
# routes again only the nets whose pins changed or moved and the nets of its
# remaining router violations, so the wires that it times are the GDS's,
# except those of the changed nets.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] incremental.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
source [file join [file dirname [info script]] repair_routed.tcl]
define_corner_scenes

set ::clock_tree_built 1
open_stage post_route
set_wire_rc -clock -layer M5

# Each pass repairs on the extraction of the route before it.
set passes 2
if {[info exists ::env(REPAIR_PASSES)]} { set passes $::env(REPAIR_PASSES) }
repair_passes $build/post_route.odb $platform/rcx_patterns.rules \
    $build/reports/post_route_drc.rpt $passes

port_register_offset clk [clock_port_registers clk]
report_design_area
report_cell_usage
