# ============================================================================
# repair_routed.tcl : timing repair on the extraction of the last route,
# with only the changed nets routed again
# ============================================================================
#
# Sourced after common.tcl and incremental.tcl. The database open in the
# session must be the one saved at $odb, so that the extraction (a child
# session) reads the wires that the session holds.

# Nets named in a detailed-route violation report, supply nets left out.
proc violation_nets {report} {
    set block [ord::get_db_block]
    set nets [dict create]
    if {![file exists $report]} {
        utl::error FLW 90 "no router violation report $report"
    }
    set file [open $report]
    set text [read $file]
    close $file
    # The report escapes brackets; the clock tree's net names hold the
    # escapes themselves.
    foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set name [string map {\\ ""} $name]
            set net [$block findNet $name]
        }
        if {$net eq "NULL"} {
            utl::error FLW 91 "router violation names net $name, which the database lacks"
        }
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        dict set nets $name $net
    }
    return [dict values $nets]
}

# The nets of pins that an error of the router names (inst/pin), in the
# text of a failed detailed route.
proc error_pin_nets {messages} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach {- line} [regexp -all -inline {\[ERROR DRT-\d+\]([^\n]*)} $messages] {
        foreach token [regexp -all -inline {[^\s()]+/[^\s().,]+} $line] {
            set slash [string last / $token]
            set inst [$block findInst [string range $token 0 [expr {$slash - 1}]]]
            if {$inst eq "NULL"} {
                set token [string map {\\ ""} $token]
                set slash [string last / $token]
                set inst [$block findInst [string range $token 0 [expr {$slash - 1}]]]
            }
            if {$inst eq "NULL"} continue
            set term [$inst findITerm [string range $token [expr {$slash + 1}] end]]
            if {$term eq "NULL" || [$term getNet] eq "NULL"} continue
            dict set nets [[$term getNet] getName] [$term getNet]
        }
    }
    return [dict values $nets]
}

# A cell that keeps its place and whose master differs at most in the
# threshold voltage (the suffix _ASAP7_75t_L, _R or _SL) has the same
# outline and pins, so it needs neither legalisation nor new wires.
proc vt_stem {master} {
    regsub {_ASAP7_75t_[A-Z]+$} $master "" stem
    return $stem
}

proc kept_in_place {places inst} {
    set name [$inst getName]
    if {![dict exists $places $name]} { return 0 }
    set before [dict get $places $name]
    set now    [cell_place $inst]
    return [expr {[vt_stem [lindex $before 0]] eq [vt_stem [lindex $now 0]] && [lrange $before 1 end] eq [lrange $now 1 end]}]
}

# Legalisation of new and resized cells beside locked ones, as
# legalise_changed in incremental.tcl, with one free site kept on each side
# of every cell that moves. The router takes the access to a pin of an
# unchanged cell from patterns that count its neighbours, so a new cell that
# abuts it can leave the pin without one (DRT-1231), while the cell's net is
# routed to the old access (run 22).
proc legalise_padded {snapshot} {
    set places [lindex $snapshot 0]
    set locked {}
    set moving {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        if {[kept_in_place $places $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        } else {
            dpl::set_padding_inst $inst 1 1
            lappend moving $inst
        }
    }
    puts "cells locked for legalisation: [llength $locked], cells to legalise with a free site each side: [llength $moving]"
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $moving {
        dpl::set_padding_inst $inst 0 0
    }
    check_placement -verbose
}

# Nets whose pins changed or moved lose their wires, as in reroute_changed
# in incremental.tcl, except the nets of cells that only changed threshold
# voltage in place.
proc reroute_repaired {snapshot congestion_report} {
    lassign $snapshot places terms
    set block [ord::get_db_block]
    set moved [dict create]
    foreach inst [$block getInsts] {
        if {[kept_in_place $places $inst]} continue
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

# Detailed route of the unrouted nets on a routed database. The router
# takes rounds 0 to 2 as incremental ones, which route only what is
# unrouted, and rips up and routes again around violations from round 3 on.
# Where it stops on a pin that it cannot reach (DRT-1231 in run 18, on a net
# that the change had not touched), the nets of the named pins lose their
# wires as well, all at once, and the route starts again, at most six times.
# The cell's other nets keep their wires: in run 22, unrouting every net of
# the named cell took clock and scan enable nets with it, and each start had
# more to route than the one before.
proc route_unrouted {rounds label} {
    global build
    for {set attempt 1} {1} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {
            detailed_route -output_drc $build/reports/${label}_drc.rpt -drc_report_iter_step 1 \
                -droute_end_iter $rounds -verbose 1
        } error]
        set messages [utl::teeStringEnd]
        if {!$failed} break
        set nets [error_pin_nets $messages]
        if {$attempt == 6 || [llength $nets] == 0} {
            utl::error FLW 92 "detailed route of $label stopped: $error"
        }
        foreach net $nets {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        puts "detailed route of $label stopped ($error); [llength $nets] nets of the named pins unrouted, route started again"
    }
    check_antennas -report_file $build/reports/${label}_antennas.rpt
    place_fill
}

# One repair on the extraction of the routed database saved at odb, open in
# this session: electrical, setup and hold repair, legalisation of the new
# and changed cells, and a detailed route of the nets whose pins changed or
# moved and of the nets that the last route's violation report names. The
# rest of the wires stay as they are. Returns the number of cells that the
# repair added or changed. Options: constrain, the command that reads the
# constraints (constrain_design); dont_use, cells barred beside the flow's
# list; repair_args, further arguments of repair_timing.
proc repair_routed {odb rules label violation_report rounds {options {}}} {
    global build
    set constrain   constrain_design
    set dont_use    {}
    set repair_args {}
    dict with options {}
    set spef $build/${label}_start.spef
    extract_spef $odb $rules $spef
    $constrain
    read_spef_scenes $spef
    set_port_hold_margin 15
    report_repair_timing ${label}_start

    remove_fillers
    global_route -start_incremental
    # New and changed nets are estimated from their placement, the rest keep
    # their extracted wires (post_route.tcl gives the reason).
    estimate_parasitics -placement
    read_spef_scenes $spef
    set snapshot [layout_snapshot]

    set weak_cells {HB* BUFx2_* *xp33*}
    set_dont_use $weak_cells
    repair_design -slew_margin 0 -cap_margin 0
    repair_timing -setup -setup_margin 10 -repair_tns 100 -max_iterations 200 \
        -skip_buffer_removal -verbose {*}$repair_args
    unset_dont_use $weak_cells
    set_dont_use $::env(DONT_USE_CELLS)
    if {[llength $dont_use] > 0} { set_dont_use $dont_use }
    repair_timing -hold -hold_margin 5 -skip_buffer_removal -verbose {*}$repair_args

    legalise_padded $snapshot

    set changed 0
    set swapped 0
    lassign $snapshot places
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] eq [cell_place $inst]} continue
        if {[kept_in_place $places $inst]} { incr swapped } else { incr changed }
    }
    puts "$label: $changed cells added, resized or moved, $swapped changed threshold voltage in place"

    set violated [violation_nets $violation_report]
    foreach net $violated {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "$label: [llength $violated] nets of the last route's violations unrouted"
    reroute_repaired $snapshot $build/reports/${label}_congestion.rpt
    route_unrouted $rounds $label
    return $changed
}

# Repair passes on a routed database saved at odb and open in this session,
# each saved as the stage route_repair. A pass after the first runs only
# where the one before left a hold miss or router violations.
proc repair_passes {odb rules violation_report passes {options {}}} {
    global build
    set constrain constrain_design
    if {[dict exists $options constrain]} { set constrain [dict get $options constrain] }
    for {set pass 1} {$pass <= $passes} {incr pass} {
        repair_routed $odb $rules route_repair$pass $violation_report 16 $options
        save_stage route_repair
        set odb              $build/route_repair.odb
        set violation_report $build/reports/route_repair${pass}_drc.rpt

        extract_spef $odb $rules $build/route_repair.spef
        $constrain
        read_spef_scenes $build/route_repair.spef
        report_repair_timing route_repair
        # worst_slack reads in the constraints' unit, ps
        set hold [worst_slack -min]
        set violations [llength [violation_nets $violation_report]]
        puts [format "route_repair pass %d: worst hold slack %.1f ps, %d nets in router violations" \
            $pass $hold $violations]
        if {$hold >= 0 && $violations == 0} break
    }
}

# ---- repair in place ----------------------------------------------------------
# A threshold-voltage swap keeps a cell's outline and pins, so it changes no
# wire. The next slower flavour of a master: SLVT to LVT, LVT to RVT.
proc slower_vt_master {name} {
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[string match *$from $name]} {
            return [string range $name 0 end-[string length $from]]$to
        }
    }
    return ""
}

# Hold repair by threshold voltage alone: on the path of each endpoint whose
# hold slack is under margin, the combinational cell nearest the endpoint
# whose setup slack exceeds reserve and that has a slower flavour takes it.
# Flops, clock gates, latches, SRAMs and the clock tree are left alone: a
# path is read back from its endpoint to its first sequential cell or port.
# Rounds repeat until no endpoint is under margin or no cell can change.
proc repair_hold_in_place {margin reserve rounds} {
    set db [ord::get_db]
    set swaps 0
    for {set round 1} {$round <= $rounds} {incr round} {
        set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 2000]
        if {[llength $ends] == 0} break
        set done [dict create]
        set changed 0
        foreach end $ends {
            set pins [[$end path] pins]
            set endpoint [get_full_name [lindex $pins 0]]
            if {[dict exists $done $endpoint]} continue
            dict set done $endpoint 1
            foreach pin [lrange $pins 1 end] {
                if {[catch {get_property $pin direction} direction]} break
                set cell [get_cells -of_objects $pin]
                set inst [sta::sta_to_db_inst $cell]
                set master [[$inst getMaster] getName]
                if {[regexp {^(SDF|DFF|ICG|DHL|DLL|ASYNC|fakeram)} $master]} break
                if {$direction ne "output"} continue
                set slower [slower_vt_master $master]
                if {$slower eq ""} continue
                set target [$db findMaster $slower]
                if {$target eq "NULL"} continue
                if {[get_property $pin slack_max] <= $reserve} continue
                $inst swapMaster $target
                incr changed
                break
            }
        }
        incr swaps $changed
        puts [format "hold in place, round %d: %d endpoints under %.1f ps, %d cells to a slower flavour" \
            $round [dict size $done] $margin $changed]
        if {$changed == 0} break
    }
    return $swaps
}
