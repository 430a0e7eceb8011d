# ============================================================================
# common.tcl : libraries, constraints and stage handling
# ============================================================================

set build    $::env(BUILD)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_CORES)

# ---- libraries --------------------------------------------------------------
# The flow times the slow corner. SLVT is loaded beside the synthesis Vts so
# that placement repair can swap the few cells that need it.
set stage_vts [concat $::env(ASAP7_USE_VT) SLVT]

foreach vt $stage_vts {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
        read_liberty $lib
    }
}
foreach macro $::env(PME_MACROS) {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# ---- constraints, parasitics and layers -------------------------------------
# A name in the constraints that matches nothing stops the stage.
proc constrain_design {} {
    global platform
    utl::teeStringBegin
    read_sdc $::env(SDC_FUNC)
    set messages [utl::teeStringEnd]
    if {[regexp {WARNING STA-\d+\][^\n]* not found[^\n]*} $messages unmatched]} {
        utl::error FLW 20 "constraint matches nothing: $unmatched"
    }

    # The flow leaves scan_en free, so that shift paths get hold repair and
    # the registers behind the clock gates stay timed. scan_en only moves at
    # the 10 ns shift clock, so its paths get ten core cycles. Sign-off holds
    # it per mode.
    unset_case_analysis [get_ports scan_en]
    set_input_delay 300 -clock clk [get_ports scan_en]
    set_multicycle_path 10 -setup -from [get_ports scan_en]
    set_multicycle_path 9  -hold  -from [get_ports scan_en]

    source $platform/setRC.tcl
    set_dont_use $::env(DONT_USE_CELLS)
}

# Signals stay on M2 to M7, so M8 and M9 carry only the supply. M1 holds the
# cell pins and rails.
proc set_layers {} {
    set_routing_layers -signal M2-M7 -clock M4-M7
}

# ---- stage databases --------------------------------------------------------
proc open_stage {stage} {
    global build
    read_db $build/$stage.odb
    constrain_design
    set_layers
}

proc save_stage {stage} {
    global build
    write_db $build/$stage.odb
}

# ---- corners ----------------------------------------------------------------
# The stages after placement read the FF libraries beside the SS ones, one
# scene each, so that hold is repaired at FF and setup at SS. The scenes must
# exist before the platform's layer RC is set, which sizes its tables by
# scene. The kit's RVT FF SIMPLE file is a link to another version and is
# skipped.
proc define_corner_scenes {} {
    global platform stage_vts
    set slow_libs {}
    set fast_libs {}
    foreach vt $stage_vts {
        lappend slow_libs {*}[lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
        foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_FF_nldm_2*.lib*]] {
            if {[file type $lib] eq "link"} continue
            read_liberty $lib
            lappend fast_libs $lib
        }
    }
    foreach macro $::env(PME_MACROS) {
        lappend slow_libs $platform/lib/NLDM/$macro.lib
        lappend fast_libs $platform/lib/NLDM/$macro.lib
    }
    define_scene slow -mode default -liberty $slow_libs
    define_scene fast -mode default -liberty $fast_libs
}

# ---- port registers ---------------------------------------------------------
# Both scenes together put inputs up to 13 ps later than sign-off does, one
# corner at a time, so the registers that inputs load get extra hold margin.
proc set_port_hold_margin {uncertainty} {
    set data_inputs {}
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] ni {rst_n presetn test_mode scan_en}} { lappend data_inputs $port }
    }
    set clock_pins {}
    foreach cell [get_fanout -from $data_inputs -flat -endpoints_only -only_cells] {
        lappend clock_pins {*}[get_pins -quiet [get_full_name $cell]/CLK]
    }
    set_clock_uncertainty -hold $uncertainty $clock_pins
}

# ---- fill -------------------------------------------------------------------
proc place_fill {} {
    global stage_vts
    set fill_cells {}
    foreach vt $stage_vts {
        set tag [string map {VT ""} $vt]
        lappend fill_cells FILLERxp5_ASAP7_75t_$tag FILLER_ASAP7_75t_$tag
    }
    filler_placement $fill_cells
    global_connect
    check_placement -verbose
}
