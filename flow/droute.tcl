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
# after repair. The post-route stage unroutes every signal net and routes
# again from the guides (post_route.tcl), so this route serves the extraction
# that its repair reads, and its rounds are five (0 to 4): in run 18 they
# left 8,482 violations after round 4 and 6,380 after round 6, nearly all of
# them in two bins of about 20 um (lookup 3.0 with queue 0, and the cells
# west of the group 3 offset 1 displacement macro), and took 3,282 s at 14
# threads for seven rounds. ROUTE_ROUNDS sets another count.
set route_rounds 4
if {[info exists ::env(ROUTE_ROUNDS)]} { set route_rounds $::env(ROUTE_ROUNDS) }
detailed_route -output_drc $reports/route_drc.rpt -output_maze $build/logs/route_maze.log \
    -drc_report_iter_step 1 -droute_end_iter $route_rounds -verbose 1
check_antennas -report_file $reports/route_antennas.rpt

# ---- fill -------------------------------------------------------------------
place_fill
report_design_area

save_stage route
