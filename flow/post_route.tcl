# ============================================================================
# post_route.tcl : timing repair on the routed pme database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] incremental.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]
define_corner_scenes

set ::clock_tree_built 1
open_stage route
set_wire_rc -clock -layer M5

set reports $build/reports

# ---- extracted timing -------------------------------------------------------
# The port registers are read again once parasitics exist, as in route.tcl.
extract_spef $build/route.odb $platform/rcx_patterns.rules $build/post_route_start.spef
constrain_design
read_spef_scenes $build/post_route_start.spef
set_port_hold_margin 15
report_repair_timing post_route_start

# ---- repair -----------------------------------------------------------------
# Repair works on the extracted wires of the start. The pass-through ranks
# are not dont_touch here: on run 16's route repair_design then stopped with
# RSZ-3006 on the scan enable net of the out_data flops, which it could not
# buffer. Only changed cells are legalised, so the ranks stay in place.
remove_fillers
global_route -start_incremental

# The nets that repair makes have no extracted wires. In run 18 repair_design
# therefore judged its new nets as wire loads (EST-0027) and left HB1xp67
# delay cells driving up to 79.6 fF, and sign-off read setup at -909.0 ps
# with 1,988 slew misses. The placement estimate is set first and the
# extraction read over it, so that every net that repair makes or changes is
# estimated from its placement and the rest keep their extracted wires. On
# run 18's route this left no EST-0027, and repair_design took the slew
# misses from 4,330 pins to 159 (trial with the same settings).
estimate_parasitics -placement
read_spef_scenes $build/post_route_start.spef
set snapshot [layout_snapshot]

# The port registers' latency against all registers', before and after
# repair. Removing delay buffers from the register tree's root chain here
# stopped global routing with GRT-0703 on the merged net (run 18), so the
# balance is made after the clock tree instead.
port_register_offset clk [clock_port_registers clk]

# Delay cells, BUFx2 and the xp33 gates are held back from the electrical
# and setup repair, so that no weak cell drives a new wire, and freed again
# for hold repair.
set weak_cells {HB* BUFx2_* *xp33*}
set_dont_use $weak_cells
repair_design -slew_margin 0 -cap_margin 0
repair_timing -setup -setup_margin 10 -repair_tns 100 -max_iterations 200 \
    -skip_buffer_removal -verbose
unset_dont_use $weak_cells
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin 5 -skip_buffer_removal -verbose

# With only the changed nets unrouted, run 18's detailed route stopped in its
# third round with DRT-1231 on a scan input whose net the change had not
# touched (fanout.lane_history0[70]). The router therefore routes every net
# again from the guides, which takes about an hour at 14 threads.
legalise_changed $snapshot {}
reroute_changed $snapshot $reports/post_route_congestion.rpt 1
# This route is the one that the GDS carries. It runs until the router
# finds no violation, or to the end of round 16: rounds 0 to 2 route every
# net from the guides, and rounds 3 to 16 rip up and route again only the
# nets around violations, at rising costs; round 17 would route every net
# again without guides. ROUTE_ROUNDS sets another last round.
set route_rounds 16
if {[info exists ::env(ROUTE_ROUNDS)]} { set route_rounds $::env(ROUTE_ROUNDS) }
route_and_fill $route_rounds post_route

save_stage post_route

# ---- timing after the repair ------------------------------------------------
extract_spef $build/post_route.odb $platform/rcx_patterns.rules $build/post_route.spef
report_repair_timing post_route
port_register_offset clk [clock_port_registers clk]
report_design_area
report_cell_usage
