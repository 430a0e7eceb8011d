# ============================================================================
# views.tcl : hand-off views of pme at one corner
# ============================================================================

# The libraries are read here rather than in common.tcl, because a timing
# model written with two corners loaded takes the slow clock-to-output at the
# fast corner too. Each corner runs in a session of its own.
set build    $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set corner   $::env(PME_CORNER)
set views    $build/views
set_thread_count $::env(NUM_CORES)
file mkdir $views

# ---- libraries --------------------------------------------------------------
foreach vt [concat $::env(ASAP7_USE_VT) SLVT] {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2*.lib*]] {
        if {[file type $lib] eq "link"} continue
        read_liberty $lib
    }
}
foreach macro $::env(PME_MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# ---- design and parasitics --------------------------------------------------
read_db $build/final.odb
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/pme_$corner.spef
read_spef $views/pme_$corner.spef

# ---- constraints ------------------------------------------------------------
# As in every stage after the tree, the clocks are propagated and the wires
# extracted before the constraints are read, so that the port delays count
# from the registers' mean clock arrival.
#
# write_timing_model counts the driving cell of the clock ports into every
# arc of the model, which would make the block's outputs look later and its
# hold at the next level better than flat timing finds. The clock ports get
# no driving cell here; every other input keeps the constraints' one.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    set kept {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ni {clk pclk}} { lappend kept $port }
    }
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $kept
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)

# ---- views ------------------------------------------------------------------
write_timing_model -library_name pme_$corner $views/pme_$corner.lib
if {$corner eq "SS"} {
    write_abstract_lef $views/pme.lef
    write_sdc $views/pme_func.sdc
    exec python3 scripts/check_port_delays.py $views/pme_func.sdc >@ stdout
    file copy -force $build/final.v $views/pme.v
    file copy -force $build/final.gds $views/pme.gds
}
report_tns
report_wns
