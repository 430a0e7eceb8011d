# ============================================================================
# place_global.tcl : timing-driven global placement of pme
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage scan

# ---- ports ------------------------------------------------------------------
# Synthesis buffers go, so the placer and the repair see the real loads. Every
# port then gets a buffer of its own. buffer_ports skips an input held by case
# analysis, so test_mode is freed while it runs.
remove_buffers
unset_case_analysis [get_ports test_mode]
buffer_ports
set_case_analysis 0 [get_ports test_mode]

# ---- global placement -------------------------------------------------------
# The target density sits 20 points above the even spread, so the logic
# gathers near its macros and pins without crowding the channels.
set density [expr {min(0.9, [gpl::get_global_placement_uniform_density] + 0.2)}]
global_placement -timing_driven -routability_driven -density $density

global_connect
estimate_parasitics -placement
report_tns
report_wns

# ---- checks -----------------------------------------------------------------
# Every endpoint must be constrained and every register clocked.
utl::teeStringBegin
check_setup -unconstrained_endpoints -no_clock -verbose
set unconstrained [utl::teeStringEnd]
if {[regexp {There (is|are) \d+ [^\n]*} $unconstrained problem]} {
    utl::error FLW 30 $problem
}

# Every supply pin must sit on VDD or VSS, and the grid must hold together.
# The cells are not on their rows yet, so their rails are judged after
# legalization.
foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
        if {[$term getNet] eq "NULL"} {
            utl::error FLW 31 "[$inst getName]/[[$term getMTerm] getName] has no supply net"
        }
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

save_stage place_global
