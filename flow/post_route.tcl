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
set port_registers [clock_port_registers clk]
port_register_offset clk $port_registers

# ---- late port registers ----------------------------------------------------
# cts.tcl splits long clock leaves behind one more buffer, so their sinks
# come about 30 ps after those of the leaves beside them. In run 19 this put
# the ingress.data0 and ingress.last0 registers 73.9 ps after the mean of all
# registers (limit 50 ps), and two core reset copies 64.3 ps after it. For a
# port register more than 40 ps late, the clock pin just below the nearest
# split buffer on its path from the root (its own, a buffer's or a clock
# gate's) is moved to the net that feeds that buffer, and the nets are routed
# again.
set latencies [register_latencies clk slow]
set latency_mean [mean [dict values $latencies]]
set moves [dict create]
foreach name $port_registers {
    if {[dict get $latencies $name] - $latency_mean <= 40.0} continue
    set pin [[sta::sta_to_db_inst [get_cells $name]] findITerm CLK]
    while {$pin ne "NULL" && [$pin getNet] ne "NULL" && [[$pin getNet] getFirstOutput] ne "NULL"} {
        set driver [[[$pin getNet] getFirstOutput] getInst]
        if {[string match clock_split_* [$driver getName]]} {
            dict set moves [[$pin getInst] getName] [list $pin [[$driver findITerm A] getNet]]
            break
        }
        set pin [$driver findITerm A]
        if {$pin eq "NULL"} { set pin [$driver findITerm CLK] }
    }
}
dict for {name move} $moves {
    lassign $move pin upstream
    $pin disconnect
    $pin connect $upstream
    puts "clock pin of $name moved to [$upstream getName]"
}

# Repair stopped with EST-0104 on the moved clock nets, so the estimate and
# the extraction are read again.
estimate_parasitics -placement
read_spef_scenes $build/post_route_start.spef
port_register_offset clk $port_registers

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

# Only the nets that the repair changed are routed again (incremental.tcl).
# In run 19 the last reroute rounds took about two minutes each, so the
# route runs to round 10. ROUTE_ROUNDS sets another count.
legalise_changed $snapshot {}
reroute_changed $reports/post_route_congestion.rpt
set route_rounds 10
if {[info exists ::env(ROUTE_ROUNDS)]} { set route_rounds $::env(ROUTE_ROUNDS) }
route_and_fill $route_rounds post_route

save_stage post_route

# ---- timing after the repair ------------------------------------------------
extract_spef $build/post_route.odb $platform/rcx_patterns.rules $build/post_route.spef
report_repair_timing post_route
port_register_offset clk [clock_port_registers clk]
report_design_area
report_cell_usage
