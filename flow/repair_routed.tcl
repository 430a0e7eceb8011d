# ============================================================================
# repair_routed.tcl : timing repair on the extraction of a routed database
# ============================================================================
#
# Sourced after common.tcl and incremental.tcl.

# ---- repaired cells and nets ------------------------------------------------
# A cell that keeps its place and whose master differs at most in the
# threshold voltage (the suffix _ASAP7_75t_L, _R or _SL).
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

# ---- repair on a route ------------------------------------------------------
# Repair on the extraction read in this session of the routed database open
# in it. Setup is repaired by threshold-voltage swaps alone (repair_timing's
# vt_swap move), which keep every outline and pin, so that no long net is
# routed again: a repair that also buffered and resized left 536 nets to
# route on run 26's post-route route, and the router stayed at 4,761
# violations (3739be0). The hold buffers are left as they are during it,
# since the move also swaps HB4xp67 for the faster BUFx4 of its footprint.
# Hold is then repaired with buffers, whose nets are short (155 nets, none
# over 11.5 um of half perimeter, on run 26's route). The new cells are
# legalised, their nets and the nets they cut are routed again, and the
# router's later rounds rip up and route again around every violation left,
# the last route's included. repair_args are further arguments of
# repair_timing.
proc repair_on_route {label rounds {repair_args {}}} {
    global build
    set snapshot [layout_snapshot]
    remove_fillers
    global_route -start_incremental
    # New and changed nets are estimated from their placement, the rest keep
    # their extracted wires (post_route.tcl gives the reason).
    estimate_parasitics -placement
    foreach scene {slow fast} {
        read_spef -corner $scene $build/${label}_start.spef
    }

    set hold_cells [get_cells -quiet -filter "ref_name =~ HB*" *]
    if {[llength $hold_cells] > 0} { set_dont_touch $hold_cells }
    repair_timing -setup -setup_margin 10 -repair_tns 100 -max_iterations 300 \
        -sequence vt_swap -skip_buffer_removal -verbose {*}$repair_args
    if {[llength $hold_cells] > 0} { unset_dont_touch $hold_cells }
    repair_timing -hold -hold_margin 5 -skip_buffer_removal -verbose {*}$repair_args

    lassign $snapshot places
    set swapped 0
    set other 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $places $name] && [dict get $places $name] eq [cell_place $inst]} continue
        if {[kept_in_place $places $inst]} { incr swapped } else { incr other }
    }
    puts "$label: $swapped cells changed threshold voltage in place, $other cells added or changed otherwise"

    legalise_padded $snapshot
    reroute_repaired $snapshot $build/reports/${label}_congestion.rpt
    route_unrouted $rounds $label
}
