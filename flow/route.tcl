# ============================================================================
# route.tcl : global routing and repair of pme
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

# ---- corners ----------------------------------------------------------------
define_corner_scenes

# The constraints are read again once parasitics exist, because the register
# that port delays count from is chosen as they are read.
set ::clock_tree_built 1
open_stage cts
set_wire_rc -clock -layer M5
estimate_parasitics -placement
constrain_design
set_wire_rc -clock -layer M5

set reports $build/reports

# ---- port register hold margin ----------------------------------------------
# With both scenes loaded, port delays count from the register nearest the
# mean arrival at both corners together. Sign-off reads one corner at a time
# and counts from that corner's own mean, which put inputs up to 13 ps earlier
# at SS and FF. The registers that inputs load are therefore repaired against
# 15 ps of hold uncertainty in place of 8. With 25 ps, as after the tree, the
# repair after global routing stalled for 20 minutes at -30 ps on the first
# pass-through rank.
set_port_hold_margin 15

# ---- global route -----------------------------------------------------------
# The layer adjustments are in layers.tcl, which the trial route reads too.
# Global routing stops the stage if it overflows.
source [file join [file dirname [info script]] layers.tcl]
route_layer_adjustments
pin_access

# After the tree the route kept 13,712 of overflow after 20 rounds of about
# a minute each (run 04), most of it on M6 over bank 2, where the history
# copy and TBL_DATA cross the bank row to the east lanes. The route is kept
# after 10 rounds with its overflow, so that the layout reaches GDS and
# sign-off, and the stage stops only above 20,000.
utl::teeStringBegin
global_route -allow_congestion -congestion_iterations 10 \
    -congestion_report_file $reports/congestion.rpt -verbose
set route_report [utl::teeStringEnd]
if {![regexp {\nTotal\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s*\d+ /\s*(\d+)} $route_report -> overflow]} {
    utl::error FLW 60 "no overflow figure in the global route report"
}
puts "global route overflow: $overflow"
if {$overflow > 20000} {
    utl::error FLW 61 "global route overflow $overflow is above 20,000"
}

estimate_parasitics -global_routing
constrain_design
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

# ---- repair with routed parasitics ------------------------------------------
# Only the nets that legalization moves are routed again.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing

# In run 06 an unbounded setup repair did not converge here: over 1,500 moves
# WNS went from -209 to -242 ps on the register block's response paths, which
# now have two cycles, and the stage was stopped after 40 minutes. In run 08
# this repair took WNS from -427.8 to -88.1 ps in about ten minutes and
# stopped by itself, with 138 endpoints left, most of them clock gate enables.
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 300 -verbose

# Sign-off's extracted wires left 8 endpoints of the watermark unit 11 ps short
# of hold at FF after a repair with 5 ps in hand (run 06). With 15 ps in hand
# the repair left two SRAM address pins 4.6 and 2.8 ps short of the margin
# after its first pass and then repeated passes without gain until it was
# stopped (run 08), so the margin is 10 ps.
repair_timing -hold -hold_margin 10 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/congestion_repair_timing.rpt

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
foreach scene {slow fast} {
    report_checks -scenes $scene -path_delay max -format end -group_path_count 3
    report_checks -scenes $scene -path_delay min -format end -group_path_count 3
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/global_route_paths.rpt
report_cell_usage

# ---- antennas ---------------------------------------------------------------
# The technology LEF has no antenna rules and the kit no diode cell, so repair
# runs only if the check finds something.
if {[check_antennas -report_file $reports/global_route_antennas.rpt] > 0} {
    repair_antennas -iterations 5 -ratio_margin 30
    check_placement -verbose
}
write_guides $build/route.guide
save_stage global_route
