# ============================================================================
# incremental.tcl : repair and rerouting on a routed database
# ============================================================================

source [file join [file dirname [info script]] supply_columns.tcl]

# ---- extraction -------------------------------------------------------------
# Extraction runs in a child session (extract.tcl) on a saved database. In
# the same session it rewrote every routed wire and dropped the router's
# patches, and the incremental detailed route of run 17 then counted
# 2,016,908 violations in its first round, against 3,900 in the route it
# started from.
set flow_dir [file dirname [file normalize [info script]]]


proc extract_spef {odb rules spef} {
    global flow_dir
    file delete $spef
    set ::env(EXTRACT_ODB)   $odb
    set ::env(EXTRACT_RULES) $rules
    set ::env(EXTRACT_SPEF)  $spef
    exec openroad -threads $::env(NUM_CORES) -no_init -no_splash -exit \
        $flow_dir/extract.tcl >@ stdout 2>@ stderr
    if {![file exists $spef]} {
        utl::error FLW 80 "extraction of $odb wrote no $spef"
    }
    read_spef_scenes $spef
}

# A SPEF read without -corner reaches the slow scene only, and the fast scene
# keeps its estimated wires: on run 14's route the fast hold read -6.32 ps at
# fanout.lane_history1[361] that way, and -4.59 ps, sign-off's figure, once
# the SPEF was read for the fast scene as well.
proc read_spef_scenes {spef} {
    foreach scene {slow fast} {
        read_spef -corner $scene $spef
    }
}

proc report_repair_timing {label} {
    global build
    puts "---- timing $label"
    report_tns
    report_wns
    report_worst_slack -min
    puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
    foreach scene {slow fast} {
        report_checks -scenes $scene -path_delay max -format end -group_path_count 5
        report_checks -scenes $scene -path_delay min -format end -group_path_count 5
    }
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $build/reports/${label}_paths.rpt
    report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $build/reports/${label}_hold_paths.rpt
}

# ---- layout before the change -----------------------------------------------
proc net_terms {net} {
    set terms [lmap term [$net getITerms] { string cat [[$term getInst] getName] / [[$term getMTerm] getName] }]
    return [lsort [concat $terms [lmap port [$net getBTerms] { $port getName }]]]
}

proc cell_place {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# Cells and net connections, to find what a change touched.
proc layout_snapshot {} {
    set block  [ord::get_db_block]
    set places [dict create]
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [cell_place $inst]
    }
    set terms [dict create]
    foreach net [$block getNets] {
        if {![$net isSpecial]} { dict set terms [$net getName] [net_terms $net] }
    }
    return [list $places $terms]
}

# ---- legalisation of new and changed cells ----------------------------------
# Every cell that the change left as it was is locked, so the placer moves
# only new and resized cells, and those named in free, into the gaps that the
# fill left.
proc legalise_changed {snapshot free} {
    set places [lindex $snapshot 0]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] ne "PLACED" || [dict exists $free $name]} continue
        if {[dict exists $places $name] && [lindex [dict get $places $name] 0] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    puts "cells locked for legalisation: [llength $locked]"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

# ---- rerouting --------------------------------------------------------------
# Nets whose pins changed or moved lose their wires, so the detailed router
# routes them again from the new guides and keeps every other net. With
# every_wire set, all signal nets lose their wires and keep their guides.
proc reroute_changed {snapshot congestion_report {every_wire 0}} {
    lassign $snapshot places terms
    set block [ord::get_db_block]
    set moved [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] eq [cell_place $inst]} continue
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && ![$net isSpecial]} { dict set moved [$net getName] $net }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {![dict exists $terms $name] || [dict get $terms $name] ne [net_terms $net]} {
            dict set moved $name $net
        }
    }
    foreach net [dict values $moved] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "nets to reroute: [dict size $moved]"
    if {$every_wire} {
        set destroyed 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr destroyed
        }
        puts "unchanged nets unrouted as well: $destroyed"
    }
    global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
}

# The placement blockages over the supply via stack columns go before the
# fill, which closes the gaps under them (supply_columns.tcl).
proc route_and_fill {rounds label} {
    global build
    detailed_route -output_drc $build/reports/${label}_drc.rpt -drc_report_iter_step 1 \
        -droute_end_iter $rounds -verbose 1
    check_antennas -report_file $build/reports/${label}_antennas.rpt

    drop_supply_column_blockages
    place_fill
}
