# ============================================================================
# repair_routed.tcl : timing repair in place on the extraction of a routed
# database
# ============================================================================
#
# Sourced after common.tcl and incremental.tcl. Only threshold-voltage swaps
# are made. They keep each cell's outline and pins, so no wire changes and
# the extraction read stays the layout's. A repair that adds or moves cells
# needs its nets routed again, and the detailed router did not converge on
# run 26's post-route route with such nets unrouted: 4,761 violations with
# 536 nets (3739be0), 10,611 with 154 short ones (febc117).

# A master and its flavours differ only in the suffix _ASAP7_75t_L, _R or
# _SL.
proc vt_stem {master} {
    regsub {_ASAP7_75t_[A-Z]+$} $master "" stem
    return $stem
}

# The next slower flavour of a master: SLVT to LVT, LVT to RVT.
proc slower_vt_master {name} {
    foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
        if {[string match *$from $name]} {
            return [string range $name 0 end-[string length $from]]$to
        }
    }
    return ""
}

# Hold repair by threshold voltage: on the path of each endpoint whose hold
# slack is under margin, the cell nearest the endpoint whose setup slack
# exceeds reserve and that has a slower flavour takes it, the flop that
# launches the path last of all. A swap that lowers the worst setup slack is
# undone. Clock gates, latches, SRAMs and the clock tree are left alone: a
# path is read back from its endpoint to its launching flop or port. Rounds
# repeat until no
# endpoint is under margin or no cell changes. barred lists masters that may
# not be used.
proc repair_hold_in_place {margin reserve rounds {barred {}}} {
    set db [ord::get_db]
    set swaps 0
    for {set round 1} {$round <= $rounds} {incr round} {
        # The paths are read out in full first: a swap updates the timing
        # and leaves the path objects of the search invalid.
        set paths [dict create]
        foreach end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 2000] {
            set pins [[$end path] pins]
            set endpoint [get_full_name [lindex $pins 0]]
            if {![dict exists $paths $endpoint]} { dict set paths $endpoint [lrange $pins 1 end] }
        }
        if {[dict size $paths] == 0} break
        set changed 0
        set undone  0
        dict for {endpoint pins} $paths {
            foreach pin $pins {
                if {[catch {get_property $pin direction} direction]} break
                set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
                set master [$inst getMaster]
                set launch [regexp {^(SDF|DFF)} [$master getName]]
                if {!$launch && [regexp {^(ICG|DHL|DLL|ASYNC|fakeram)} [$master getName]]} break
                if {$direction ne "output"} {
                    if {$launch} break
                    continue
                }
                set slower [slower_vt_master [$master getName]]
                if {$slower eq "" || $slower in $barred} continue
                set target [$db findMaster $slower]
                if {$target eq "NULL"} continue
                if {[get_property $pin slack_max] <= $reserve} continue
                set before [worst_slack -max]
                $inst swapMaster $target
                if {[worst_slack -max] < $before} {
                    $inst swapMaster $master
                    incr undone
                    continue
                }
                incr changed
                break
            }
        }
        incr swaps $changed
        puts [format "hold in place, round %d: %d endpoints under %.1f ps, %d cells to a slower flavour, %d swaps undone" \
            $round [dict size $paths] $margin $changed $undone]
        if {$changed == 0} break
    }
    return $swaps
}

# Setup repair by repair_timing's vt_swap move alone, then hold repair in
# place. The move is kept off the clock tree, the clock gates and the hold
# buffers: on run 26's route it took clock buffers of one branch to SLVT,
# and sign-off's hold at FF fell to -50.4 ps on 697 endpoints (run 27), and
# it also takes HB4xp67 to the faster BUFx4 of its footprint, on the parasitics read. Any change
# other than a swap of flavour in place stops the stage. Returns the swaps
# as a dictionary of instance and master. repair_args are
# further arguments of repair_timing, barred masters that hold repair may
# not use (repair_timing reads set_dont_use).
proc repair_in_place {label {repair_args {}} {barred {}}} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    # A master swap calls the global router, which needs its state.
    global_route -start_incremental

    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst isDoNotTouch]} continue
        set master [[$inst getMaster] getName]
        set clock_driver 0
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {[$term isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { set clock_driver 1 }
        }
        if {$clock_driver || [regexp {^(HB|ICG)} $master]
            || [regexp {^(clkbuf|delaybuf|sram_clock_buffer)} [$inst getName]]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    puts "$label: [llength $held] clock tree cells, clock gates and hold buffers held"
    repair_timing -setup -setup_margin 10 -repair_tns 100 -max_iterations 300 \
        -sequence vt_swap -skip_buffer_removal -verbose {*}$repair_args
    foreach inst $held { $inst setDoNotTouch 0 }
    report_repair_timing ${label}_setup
    set hold_swaps [repair_hold_in_place 5 80 12 $barred]

    set swaps [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {[dict exists $places $name] && [dict get $places $name] eq $now} continue
        if {![dict exists $places $name] || [lrange [dict get $places $name] 1 end] ne [lrange $now 1 end]
            || [vt_stem [lindex [dict get $places $name] 0]] ne [vt_stem [lindex $now 0]]} {
            utl::error FLW 93 "$label: $name changed other than by a swap of flavour in place"
        }
        dict set swaps $name [lindex $now 0]
    }
    puts "$label: [dict size $swaps] cells changed flavour in place, $hold_swaps swaps for hold"
    return $swaps
}

# The swaps are made on a fresh copy of the routed database, outside this
# session: here the global router's state, which a master swap needs, takes
# the wires off every net of a swapped cell (1,807 nets on run 26's route,
# which sign-off then read without wires, run 27).
proc write_swapped {source swaps target} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $source
    set block [[$db getChip] getBlock]
    dict for {name master} $swaps {
        set inst [$block findInst $name]
        set cell [$db findMaster $master]
        if {$inst eq "NULL" || $cell eq "NULL"} {
            utl::error FLW 94 "swap of $name to $master: no such cell or master in $source"
        }
        $inst swapMaster $cell
    }
    set unrouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} { incr unrouted }
    }
    if {$unrouted > 0} {
        utl::error FLW 95 "$unrouted nets without wires in the swapped copy of $source"
    }
    odb::write_db $db $target
    puts "[dict size $swaps] swaps written to $target, every net routed"
}
