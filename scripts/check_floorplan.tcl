# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build/pme"}]
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "place_global"}]
set failures 0

proc judge {ok message} {
    global failures
    if {$ok} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

proc microns {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# lookup n = 2g + o in gen_group[g].gen_offset[o], bank b in gen_bank[b]
proc macro_number {inst} {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp {gen_group\[(\d+)\]\.gen_offset\[(\d+)\]} $name -> group offset]} {
        return [expr {2 * $group + $offset}]
    }
    regexp {gen_bank\[(\d+)\]} $name -> bank
    return $bank
}

read_db $build/$stage.odb
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set die_width  [microns [$die dx]]
set die_height [microns [$die dy]]

# ---- utilization at the start -----------------------------------------------
# Judged on the floorplan database: synthesized cells and macros over the
# core, taps left out.
set start [odb::dbDatabase_create]
odb::read_db $start $build/floorplan.odb
set start_block [[$start getChip] getBlock]
set used 0.0
foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set start_core [$start_block getCoreArea]
set utilization [expr {100.0 * $used / ([$start_core dx] * double([$start_core dy]))}]
judge [expr {abs($utilization - 52.0) <= 1.0}] [format "utilization at the start %.1f%% (52%%)" $utilization]
odb::dbDatabase_destroy $start

# ---- outline ----------------------------------------------------------------
set aspect [expr {$die_width / $die_height}]
judge [expr {abs($aspect - 1.6) <= 0.01}] [format "outline %.2f x %.2f um, %.3f:1 west to east (1.6:1)" \
    $die_width $die_height $aspect]

# ---- macros -----------------------------------------------------------------
set keepout 2.16
set hold_buffer [[ord::get_db] findMaster HB1xp67_ASAP7_75t_L]
set hold_area   [expr {[microns [$hold_buffer getWidth]] * [microns [$hold_buffer getHeight]]}]

set macros {}
set banks  {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        dict set banks [macro_number $inst] $inst
    }
}
judge [expr {[llength $macros] == 20}] "[llength $macros] macros (20)"

# banks in one row on the north edge, 0 and 2 mirrored
set bank_bottom [[[dict get $banks 0] getBBox] yMin]
set previous_x  -1
foreach bank {0 1 2 3} {
    set inst   [dict get $banks $bank]
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    set wanted [expr {$bank % 2 == 0 ? "MY" : "R0"}]
    judge [expr {$orient eq $wanted}] "bank $bank orientation $orient ($wanted)"
    judge [expr {[$box yMin] == $bank_bottom && [$core yMax] - [$box yMax] < 2.16 * $dbu && [$box xMin] > $previous_x}] \
        "bank $bank in the row on the north edge"
    set previous_x [$box xMin]
}

# macro pins on M4 tracks
set m4_tracks [$block findTrackGrid [[ord::get_db_tech] findLayer M4]]
lassign [$m4_tracks getGridPatternY 0] track_origin track_count track_pitch
set off_track 0
set macro_pins 0
foreach inst $macros {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$term getBBox]
        incr macro_pins
        if {(([$box yMin] + [$box yMax]) / 2 - $track_origin) % $track_pitch} {
            incr off_track
        }
    }
}
judge [expr {$macro_pins > 0 && $off_track == 0}] "$off_track of $macro_pins macro pins off the M4 tracks"

# lookups in the south band, offset 0 west and offset 1 east, pins on a channel
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {$master eq "fakeram7_256x256"} continue
    set lookup [macro_number $inst]
    set box    [$inst getBBox]
    set side   [expr {[$box xMax] <= $middle ? 0 : 1}]
    judge [expr {[$box yMax] < $bank_bottom && $side == $lookup % 2}] \
        "$master of lookup $lookup in the south band, offset [expr {$lookup % 2}] side"
}

# keep-outs: no row, and once legalized no cell, within the keep-out of a macro.
# Global placement leaves cells off their rows, so only rows count there.
set margin [expr {round($keepout * $dbu) - 1}]
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend cells [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set legalized [expr {$stage ne "place_global"}]
set row_intruders  0
set cell_intruders 0
foreach inst $macros {
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $margin}]
    set x2 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMin] - $margin}]
    set y2 [expr {[$box yMax] + $margin}]
    foreach row $rows {
        lassign $row row_x1 row_y1 row_x2 row_y2
        if {$row_x2 > $x1 && $row_x1 < $x2 && $row_y2 > $y1 && $row_y1 < $y2} { incr row_intruders }
    }
    if {!$legalized} continue
    foreach cell $cells {
        lassign $cell cell_x1 cell_y1 cell_x2 cell_y2
        if {$cell_x2 > $x1 && $cell_x1 < $x2 && $cell_y2 > $y1 && $cell_y1 < $y2} { incr cell_intruders }
    }
}
judge [expr {$row_intruders == 0 && $cell_intruders == 0}] \
    "$row_intruders rows and $cell_intruders placed cells within the $keepout um macro keep-outs"

# hold buffer room: beyond the keep-out on the pin side, a band at least 2 um
# wide that would hold five buffers an input at half density has that much
# area free
foreach inst $macros {
    set inputs 0
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] eq "SIGNAL" && [$term isInputSignal]} { incr inputs }
    }
    set box    [$inst getBBox]
    set needed [expr {5 * $inputs * $hold_area}]
    set width  [expr {round(max(2.0, 2 * $needed / [microns [$box getDY]]) * $dbu)}]
    if {[$inst getOrient] eq "MY"} {
        set x1 [expr {[$box xMax] + round($keepout * $dbu)}]
        set x2 [expr {$x1 + $width}]
    } else {
        set x2 [expr {[$box xMin] - round($keepout * $dbu)}]
        set x1 [expr {$x2 - $width}]
    }
    set y1   [$box yMin]
    set y2   [$box yMax]
    set used 0.0
    foreach cell $cells {
        lassign $cell cell_x1 cell_y1 cell_x2 cell_y2
        set dx [expr {min($cell_x2, $x2) - max($cell_x1, $x1)}]
        set dy [expr {min($cell_y2, $y2) - max($cell_y1, $y1)}]
        if {$dx > 0 && $dy > 0} { set used [expr {$used + $dx * $dy}] }
    }
    set room [expr {[microns $width] * [microns [$box getDY]] - $used / $dbu / $dbu}]
    judge [expr {$room >= $needed}] [format "%s hold buffer room %.1f um2 for %d inputs (%.1f)" \
        [$inst getName] $room $inputs $needed]
}

# ---- pins -------------------------------------------------------------------
# Each interface has its edge. The pass-through bus stays within the south
# band's height, and the packet stream, clock and reset within the middle
# third of the south edge.
set sides {
    pt_in_*    west   pt_out_*   east
    s_axis_*   south  clk        south  rst_n    south
    m_axis_*   north  apb_*      north  pclk     north  presetn north
    scan_*     south  test_mode  south
}
set wrong {}
set layer_top 0
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set wanted ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} { set wanted $side; break }
    }
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer_top [expr {max($layer_top, [[$box getTechLayer] getRoutingLevel])}]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set side [expr {$x <= [$die xMin] + 100 ? "west" : $x >= [$die xMax] - 100 ? "east" :
                            $y <= [$die yMin] + 100 ? "south" : "north"}]
            set placed [expr {$side eq $wanted}]
            if {[string match pt_* $name] && $y > $bank_bottom} { set placed 0 }
            if {$name in {clk rst_n} || [string match s_axis_* $name]} {
                if {abs($x - $middle) > [$core dx] / 6} { set placed 0 }
            }
            if {!$placed} { lappend wrong $name }
        }
    }
}
judge [expr {[llength $wrong] == 0}] "pin sides by interface ([llength $wrong] wrong: [lrange $wrong 0 4])"

# ---- routing layers ---------------------------------------------------------
set tech [[ord::get_db] getTech]
set max_signal [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName]
set min_signal [[$tech findRoutingLayer [$block getMinRoutingLayer]] getName]
judge [expr {[$block getMaxRoutingLayer] <= 7 && $layer_top <= 7}] \
    "signals on $min_signal to $max_signal, pins up to M$layer_top (M7 at most)"

set supply_layers {}
set strays {}
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL" || [$layer getRoutingLevel] < 8} continue
            dict set supply_layers [$layer getName] 1
            if {[$net getSigType] ni {POWER GROUND}} { lappend strays [$net getName] }
        }
    }
    if {[$net getSigType] in {POWER GROUND}} continue
    # A wire's segments follow its points, on the layer of the last path or via.
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        if {$opcode != $odb::dbWireDecoder_POINT && $opcode != $odb::dbWireDecoder_POINT_EXT} continue
        if {[[$decoder getLayer] getRoutingLevel] >= 8} {
            lappend strays [$net getName]
            break
        }
    }
}
judge [expr {[dict exists $supply_layers M8] && [dict exists $supply_layers M9] && [llength $strays] == 0}] \
    "M8 and M9 carry the supply only ([lsort [dict keys $supply_layers]], [llength $strays] other nets)"

# ---- scan flops -------------------------------------------------------------
set plain 0
set scan  0
set loose 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFH* $master]} { incr plain }
    if {[string match SDFH* $master]} {
        incr scan
        foreach pin {SE SI} {
            if {[[$inst findITerm $pin] getNet] eq "NULL"} { incr loose }
        }
    }
}
judge [expr {$scan > 0 && $plain == 0 && $loose == 0}] \
    "$scan scan flops, $plain plain flops with a scan twin, $loose scan pins unconnected"

# ---- threshold voltages -----------------------------------------------------
set cells_total 0
set cells_slvt  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    incr cells_total
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr cells_slvt }
}
set slvt_share [expr {100.0 * $cells_slvt / $cells_total}]
judge [expr {$slvt_share <= 25.0}] [format "SLVT %d of %d instances, %.1f%% (25%% at most)" \
    $cells_slvt $cells_total $slvt_share]

# ---- verdict ----------------------------------------------------------------
if {$failures > 0} {
    puts "check_floorplan: $failures failed on $stage"
    exit 1
}
puts "check_floorplan: all passed on $stage"
