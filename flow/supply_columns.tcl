# ============================================================================
# supply_columns.tcl : supply strap pieces and the cells beneath the straps
# ============================================================================
#
# Between each displacement macro and the bank above it the core grid leaves
# M5 pieces of 1.13 um (VDD) and 1.67 um (VSS), 18 in all, cut short by the
# two macros' halos. Each feeds three (VDD) or four (VSS) rails of that gap
# from the M6 piece that crosses it, and each holds a via stack from M2 to M5 on
# every rail it crosses, in the gap where the banks' and the displacement
# macros' pin nets turn. Run 26's post-route route left 7 of its 34
# violations beside the piece at x = 82.32 um, and run 24's GDS broke the V4
# spacing rule at its lower end. Without the pieces every shape of VDD and
# VSS stays connected (check_power_grid in pdn.tcl), and run 28's static
# drop was 2.75% at worst.
#
# trim_supply_stubs removes every M5 piece of VDD and VSS shorter than half
# the strap pitch (2.7 um; the next shortest pieces are the 10.4 um straps
# over the displacement macros), with the shapes of that net that lie wholly
# inside its footprint: its via stacks, their M3 and M4 pads and its via to
# M6. Rails and their M1 to M2 via rows run the width of the core, so none
# lies inside a footprint. It returns the number of pieces removed.

proc sbox_rect {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc trim_supply_stubs {} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set removed 0
    set shapes  0
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        set m5 {}
        set all {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                lappend all $box
                if {[$box isVia]} continue
                if {[[$box getTechLayer] getName] eq "M5"} { lappend m5 $box }
            }
        }
        # The pieces and their shapes are found first and destroyed after,
        # so that no destroyed shape is read again.
        set doomed {}
        foreach piece $m5 {
            lassign [sbox_rect $piece] x1 y1 x2 y2
            if {$y2 - $y1 >= round(2.7 * $dbu)} continue
            # The stack's pads reach a little beyond the strap's width.
            set margin [expr {round(0.02 * $dbu)}]
            set inside {}
            foreach box $all {
                if {$box eq $piece} continue
                lassign [sbox_rect $box] a1 b1 a2 b2
                if {$a1 >= $x1 - $margin && $a2 <= $x2 + $margin && $b1 >= $y1 - $margin && $b2 <= $y2 + $margin} {
                    lappend inside $box
                }
            }
            puts [format "supply trim: %s M5 piece at x = %.3f um, y = %.3f to %.3f um, with %d shapes" \
                $name [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] [expr {$y2 / double($dbu)}] [llength $inside]]
            lappend doomed $piece {*}$inside
            incr removed
        }
        foreach box [lsort -unique $doomed] {
            odb::dbSBox_destroy $box
            incr shapes
        }
    }
    puts "supply trim: $removed M5 pieces removed, $shapes shapes with them"
    return $removed
}

# ---- cells off the via stack columns ----------------------------------------
# Every M5 strap of the core grid stands on a via stack from M2 to M5 at each
# rail it crosses, one every 0.54 um. Under a strap pair these stacks wall off
# 0.34 um of M3 and the rail tracks of M2 and M4, and a cell beneath them has
# its pins among the stacks, where only M2 between the rails reaches them.
# Run 26's post-route route left 26 of its 34 violations within 0.5 um of two
# such columns (x = 71.58 and 66.37 um, among the candidate queues), with
# signal wires shorted to the stacks, and 8 of the 19 rule faults reported
# in run 24's GDS lay on a strap's via stacks, in four parts of the die.
#
# supply_column_blockages puts a placement blockage over each strap pair that
# holds such stacks, from its first to its last stack and as wide as the
# stacks' pads, stopping short of the fixed row-end and tap cells, so that
# legalisation moves every other cell off the columns: 93 blockages of
# 1,670 um2 in all. In run 28 the first legalisation under them ended at
# 1.0% more wire length than without them; with every cell locked but those
# beneath a column, 443 hit FIFO flops found no site (DPL-0036), so the
# legalisation moves all cells. The blockages stay in the database through every later
# legalisation and are removed before the final fill
# (drop_supply_column_blockages), which must close the gaps.

proc supply_column_blockages {} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set pad    [expr {round(0.015 * $dbu)}]
    set rects  {}
    foreach name {VDD VSS} {
        set net    [$block findNet $name]
        set pieces {}
        set stacks {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} { set via [$box getBlockVia] }
                    if {[string match VIA23* [$via getName]]} { lappend stacks [sbox_rect $box] }
                } elseif {[[$box getTechLayer] getName] eq "M5"} {
                    lappend pieces [sbox_rect $box]
                }
            }
        }
        foreach piece $pieces {
            lassign $piece x1 y1 x2 y2
            set low  {}
            set high {}
            foreach stack $stacks {
                lassign $stack a1 b1 a2 b2
                if {$a1 >= $x1 - $pad && $a2 <= $x2 + $pad && $b1 >= $y1 - $pad && $b2 <= $y2 + $pad} {
                    if {$low eq "" || $b1 < $low} { set low $b1 }
                    if {$high eq "" || $b2 > $high} { set high $b2 }
                }
            }
            if {$low eq ""} continue
            lappend rects [list [expr {$x1 - $pad}] $low [expr {$x2 + $pad}] $high]
        }
    }
    # The VDD and VSS straps of a pair stand 72 nm apart: one blockage each
    # pair where their spans overlap.
    set rects [lsort -integer -index 0 $rects]
    set merged {}
    foreach rect $rects {
        lassign $rect x1 y1 x2 y2
        set joined 0
        for {set i 0} {$i < [llength $merged]} {incr i} {
            lassign [lindex $merged $i] a1 b1 a2 b2
            if {$x1 - $a2 <= round(0.1 * $dbu) && $x2 >= $a1 && $y1 < $b2 && $y2 > $b1} {
                lset merged $i [list [expr {min($a1, $x1)}] [expr {min($b1, $y1)}] \
                    [expr {max($a2, $x2)}] [expr {max($b2, $y2)}]]
                set joined 1
                break
            }
        }
        if {!$joined} { lappend merged $rect }
    }
    # Fixed cells (row ends and taps) must keep their sites, so a column's
    # blockage stops short of each one that it covers.
    set fixed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
            lappend fixed [sbox_rect [$inst getBBox]]
        }
    }
    set blockages {}
    set area 0.0
    foreach rect $merged {
        lassign $rect x1 y1 x2 y2
        set cuts {}
        foreach cell $fixed {
            lassign $cell a1 b1 a2 b2
            if {$a1 < $x2 && $a2 > $x1 && $b1 < $y2 && $b2 > $y1} { lappend cuts [list $b1 $b2] }
        }
        set spans  {}
        set bottom $y1
        foreach cut [lsort -integer -index 0 $cuts] {
            lassign $cut b1 b2
            if {$b1 > $bottom} { lappend spans [list $bottom $b1] }
            set bottom [expr {max($bottom, $b2)}]
        }
        lappend spans [list $bottom $y2]
        foreach span $spans {
            lassign $span b1 b2
            if {$b2 <= $b1} continue
            lappend blockages [odb::dbBlockage_create $block $x1 $b1 $x2 $b2]
            set area [expr {$area + ($x2 - $x1) * double($b2 - $b1) / $dbu / $dbu}]
        }
    }
    puts [format "supply columns: %d placement blockages, %.0f um2" [llength $blockages] $area]
    return $blockages
}

proc drop_supply_column_blockages {} {
    set dropped 0
    foreach blockage [[ord::get_db_block] getBlockages] {
        odb::dbBlockage_destroy $blockage
        incr dropped
    }
    puts "supply columns: $dropped placement blockages removed"
}
