# ============================================================================
# place_detail.tcl : repair and detailed placement of pme
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage place_global

# ---- hold buffer bands ------------------------------------------------------
# The bands beside the macro pins kept the global placement sparse there.
# Legalization treats any blockage as solid, and the hold buffers must go
# there later, so the bands are taken out here.
foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
}

# ---- lane fences ------------------------------------------------------------
# The fences have placed the lanes. The repair buffers that follow belong to
# no group, and legalization would keep them out of the fenced channels, so
# the fences go now and legalization moves the lane cells only locally.
foreach region [[ord::get_db_block] getRegions] {
    odb::dbRegion_destroy $region
}

# ---- supply via stack columns -----------------------------------------------
# No cell stands beneath a column of supply via stacks (supply_columns.tcl).
# The blockages stay in the database for every later legalisation.
source [file join [file dirname [info script]] supply_columns.tcl]
supply_column_blockages

# ---- tie cells --------------------------------------------------------------
set primary_vt [string map {VT ""} [lindex $stage_vts 0]]
repair_tie_fanout -separation 5 [get_lib_pins */TIELOx1_ASAP7_75t_$primary_vt/L]
repair_tie_fanout -separation 5 [get_lib_pins */TIEHIx1_ASAP7_75t_$primary_vt/H]
estimate_parasitics -placement

# ---- electrical repair ------------------------------------------------------
# SLVT is held back here, so that only timing repair spends it. The repair
# skips nets held by case analysis, so test_mode is freed while it runs.
set_dont_use *_ASAP7_75t_SL
unset_case_analysis [get_ports test_mode]
repair_design
set_case_analysis 0 [get_ports test_mode]
unset_dont_use *_ASAP7_75t_SL
set_dont_use $::env(DONT_USE_CELLS)

# One free site beside each cell, as in global placement.
set_placement_padding -global -right 1
detailed_placement

# ---- timing repair ----------------------------------------------------------
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose

# Timing repair can leave a weak driver on a long wire, so the electrical
# repair runs once more before the final legalization.
set_dont_use *_ASAP7_75t_SL
repair_design
unset_dont_use *_ASAP7_75t_SL
set_dont_use $::env(DONT_USE_CELLS)
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# ---- reports ----------------------------------------------------------------
set reports $build/reports
estimate_parasitics -placement
report_tns
report_wns
report_design_area
set cells [llength [get_cells *]]
set flops [llength [all_registers -cells -edge_triggered]]
puts "placed: $cells instances, $flops flops and macros"
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/place_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt

# layout picture: placement density, without the supply grid
save_image -resolution 0.3 $build/place.png \
    -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Placement Density} true}

save_stage place
