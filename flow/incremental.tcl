# ============================================================================
# incremental.tcl : repair and rerouting on a routed database
# ============================================================================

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

# ---- register tree balance ---------------------------------------------------
# Latency of each register of the clock at one scene, in ps, counted as the
# port budgets count it (sdc.tcl): {instance latency}.
proc register_latencies {clock scene} {
    set found [dict create]
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    dict for {pin corners} [dict get $all $clock] {
        dict set found [get_full_name [$pin instance]] [expr {[dict get $corners $scene] * 1e12}]
    }
    return $found
}

proc port_register_names {} {
    set names [dict create]
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] in {rst_n presetn test_mode scan_en}} continue
        foreach cell [get_fanout -from $port -flat -endpoints_only -only_cells] {
            dict set names [get_full_name $cell] 1
        }
    }
    foreach port [all_outputs] {
        foreach cell [get_fanin -to $port -flat -startpoints_only -only_cells] {
            dict set names [get_full_name $cell] 1
        }
    }
    return [dict keys $names]
}

# The buffers and clock gates between a register's clock pin and the port.
proc clock_drivers {name} {
    set term [[sta::sta_to_db_inst [get_cells $name]] findITerm CLK]
    set drivers {}
    while {$term ne "NULL" && [$term getNet] ne "NULL"} {
        set driver [[$term getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        lappend drivers [$inst getName]
        set term [$inst findITerm A]
        if {$term eq "NULL"} { set term [$inst findITerm CLK] }
    }
    return $drivers
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean latency of the port registers less that of all registers, at the
# slow and the fast scene, with the worst single port register at slow.
proc port_register_offset {clock ports} {
    set offsets {}
    foreach scene {slow fast} {
        set latencies [register_latencies $clock $scene]
        set all_mean [mean [dict values $latencies]]
        lappend offsets [expr {[mean [lmap name $ports { dict get $latencies $name }]] - $all_mean}]
        if {$scene eq "slow"} {
            set worst [tcl::mathfunc::max {*}[lmap name $ports { expr {abs([dict get $latencies $name] - $all_mean)} }]]
        }
    }
    puts [format "%s: port register mean %+.1f ps from the mean of all registers at slow, %+.1f at fast, worst register %.1f ps at slow" \
        $clock {*}$offsets $worst]
    return [lindex $offsets 0]
}

proc clock_port_registers {clock} {
    set latencies [register_latencies $clock slow]
    set ports {}
    foreach name [port_register_names] {
        if {[dict exists $latencies $name]} { lappend ports $name }
    }
    return $ports
}

# The tree builder puts the ungated registers, nearly every port register
# among them, on a subtree behind a chain of delay buffers at the root, and
# balances it against the gated registers on estimated wires. Buffers of
# that chain are removed until the port registers' mean latency at the slow
# scene comes within the target of the mean of all registers.
proc balance_register_tree {clock {target 10.0}} {
    set ports  [clock_port_registers $clock]
    set offset [port_register_offset $clock $ports]

    set shared [dict create]
    foreach name $ports {
        foreach driver [clock_drivers $name] {
            if {[string match delaybuf_* $driver]} { dict incr shared $driver }
        }
    }
    set chain {}
    dict for {driver count} $shared {
        if {$count >= 0.95 * [llength $ports]} { lappend chain $driver }
    }
    if {[llength $chain] == 0 || $offset < $target} {
        puts "$clock: no delay buffer removed"
        return 0
    }

    set latencies [register_latencies $clock slow]
    set under 0
    dict for {name latency} $latencies {
        if {[lindex $chain 0] in [clock_drivers $name]} { incr under }
    }
    set share [expr {double($under) / [dict size $latencies]}]
    set buffer [lindex $chain 0]
    set step [expr {[get_property [get_pins $buffer/Y] arrival_max_rise] - [get_property [get_pins $buffer/A] arrival_max_rise]}]
    set count [expr {min([llength $chain], int(round($offset / ($step * (1.0 - $share)))))}]
    puts [format "%s: %d of %d registers behind a chain of %d delay buffers of %.1f ps, %d removed" \
        $clock $under [dict size $latencies] [llength $chain] $step $count]
    if {$count == 0} { return 0 }

    remove_buffers {*}[lrange $chain 0 [expr {$count - 1}]]
    port_register_offset $clock $ports
    return $count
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
# routes them again from the new guides and keeps every other net.
proc reroute_changed {snapshot congestion_report} {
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
    global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
}

proc route_and_fill {rounds label} {
    global build
    detailed_route -output_drc $build/reports/${label}_drc.rpt -drc_report_iter_step 1 \
        -droute_end_iter $rounds -verbose 1
    check_antennas -report_file $build/reports/${label}_antennas.rpt

    place_fill
}
