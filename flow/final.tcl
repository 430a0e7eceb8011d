# ============================================================================
# final.tcl : final database, netlist, DEF and GDS of pme
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
set ::clock_tree_built 1
# The final views come from the repair on the last route (route_repair).
# FINAL_FROM=post_route or route takes them from an earlier stage instead,
# for a layout whose later stages have not run; such a run says so in its
# record.
set source_stage route_repair
if {[info exists ::env(FINAL_FROM)]} { set source_stage $::env(FINAL_FROM) }
if {$source_stage ni {route_repair post_route route}} {
    utl::error FLW 70 "FINAL_FROM must be route_repair, post_route or route, not $source_stage"
}
puts "final views from $source_stage.odb"
open_stage $source_stage

set block [ord::get_db_block]

# ---- database and views -----------------------------------------------------
global_connect
save_stage final
write_def $build/final.def

# Taps and fill have no function, so the netlist leaves them out.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [$master isFiller]} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only $build/final.v

# ---- GDS --------------------------------------------------------------------
# KLayout reads the DEF with the platform's layer map from a run-time copy of
# the platform's technology file. Its LEF paths are made absolute, because
# relative ones count from the DEF's folder and a miss only warns and drops
# the vias. Cells stay instances of the kit's GDS cells. The SRAMs have no GDS
# and stay empty.
set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
set gds_files {}
foreach vt $stage_vts {
    set tag [string map {VT ""} $vt]
    lappend lefs $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
    lappend gds_files $platform/gds/asap7sc7p5t_28_${tag}_220121a.gds
}
foreach macro $::env(PME_MACROS) {
    lappend lefs $platform/lef/$macro.lef
}

set file [open $platform/KLayout/asap7.lyt]
set technology [read $file]
close $file
set lef_entries [join [lmap lef $lefs { string cat <lef-files> [file normalize $lef] </lef-files> }] ""]
regsub {<lef-files>.*?</lef-files>} $technology $lef_entries technology
set file [open $build/final.lyt w]
puts -nonewline $file $technology
close $file

set ::env(GDS_ALLOW_EMPTY) {fakeram7_.*}
exec klayout -zz -rd design_name=[$block getName] \
    -rd in_def=$build/final.def \
    -rd in_files=[join $gds_files " "] \
    -rd seal_file= \
    -rd out_file=$build/final.gds \
    -rd tech_file=$build/final.lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

# ---- layout picture ---------------------------------------------------------
save_image -resolution 0.4 $build/final.png \
    -display_option {Nets/Power false} -display_option {Nets/Ground false}
report_design_area
report_cell_usage
