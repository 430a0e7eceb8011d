# ============================================================================
# droute.tcl : detailed routing and fill of pme
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage global_route

set reports $build/reports

# ---- detailed route ---------------------------------------------------------
# Over a global overflow in the thousands the rounds after the first remove
# little (run 06: 58,795 violations after round 1, 58,987 after round 2) and
# take about half an hour each. Run 10's global route left an overflow of 320
# after repair, so the router runs until it converges, at most 30 rounds.
# ROUTE_ROUNDS can end it sooner on a route that cannot converge.
set route_rounds 30
if {[info exists ::env(ROUTE_ROUNDS)]} { set route_rounds $::env(ROUTE_ROUNDS) }
detailed_route -output_drc $reports/route_drc.rpt -output_maze $build/logs/route_maze.log \
    -drc_report_iter_step 1 -droute_end_iter $route_rounds -verbose 1
check_antennas -report_file $reports/route_antennas.rpt

# ---- fill -------------------------------------------------------------------
set fill_cells {}
foreach vt $stage_vts {
    set tag [string map {VT ""} $vt]
    lappend fill_cells FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
}
filler_placement $fill_cells
global_connect
check_placement -verbose
report_design_area

save_stage route
