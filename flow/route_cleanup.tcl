# ============================================================================
# route_cleanup.tcl : further rounds of detailed routing on the post-route
# database, for the violations that its route left (a trial stage, not part
# of the chain to the final views)
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
open_stage post_route

set reports $build/reports

# On a database that is routed already, the router (as its source reads)
# takes rounds 0 to 2 as incremental ones, which route only what is
# unrouted, and then rips up and routes again around the violations from
# round 3 on. The fill cells come out first and go in again after, as
# around every route of the flow.
remove_fillers
set rounds 16
if {[info exists ::env(CLEANUP_ROUNDS)]} { set rounds $::env(CLEANUP_ROUNDS) }
detailed_route -output_drc $reports/route_cleanup_drc.rpt -drc_report_iter_step 1 \
    -droute_end_iter $rounds -verbose 1
check_antennas -report_file $reports/route_cleanup_antennas.rpt
place_fill

save_stage route_cleanup
