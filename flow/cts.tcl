# ============================================================================
# cts.tcl : clock trees and timing repair of pme
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock_balance.tcl]

# ---- corners ----------------------------------------------------------------
define_corner_scenes
open_stage stitch

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---- clock wires ------------------------------------------------------------
# The platform estimates clock wires at 51 ohm/um. The tree runs on M4 to M7,
# so it is estimated as M5 (19 ohm/um).
set_wire_rc -clock -layer M5

# ---- SRAM clocks off the tree -----------------------------------------------
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops. Their clock pins are taken off here and hung on the
# register tree once it is built.
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set term [$inst findITerm clk]
    set net  [$term getNet]
    if {$net eq "NULL" || $net ne [[$block findBTerm clk] getNet]} {
        utl::error FLW 50 "[$inst getName] is not clocked straight from clk"
    }
    $term disconnect
    lappend srams $inst
}

# ---- clock trees ------------------------------------------------------------
# The tree builder's double-spacing rule on the root nets made the global
# router count hundreds of tracks for them at a few macro corners, where no
# number of rerouting rounds removed the overflow. The trees get no
# non-default rule.
set clock_buffer BUFx12_ASAP7_75t_[string map {VT ""} [lindex $stage_vts 0]]
clock_tree_synthesis -buf_list $clock_buffer -root_buf $clock_buffer \
    -sink_clustering_enable -repair_clock_nets -apply_ndr none

# ---- SRAM clocks on the register tree ---------------------------------------
# Each SRAM gets a buffer of its own beside its clock pin, driven by the same
# net as the nearest leaf buffer that clocks ungated flops. The SRAM clock pin
# loads 25 fF, which would slow a shared leaf and the flops on it. The clock
# gates sit on a branch of their own, about 200 ps ahead of the flops at SS,
# so their leaves are no place for an SRAM.
proc leaf_buffers {net} {
    set leaves {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst [$term getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL"} continue
        foreach load [$output getITerms] {
            if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
                lappend leaves $inst
                break
            }
        }
        lappend leaves {*}[leaf_buffers $output]
    }
    return [lsort -unique $leaves]
}

set leaves [leaf_buffers [[$block findBTerm clk] getNet]]
if {[llength $leaves] == 0} {
    utl::error FLW 51 "the clk tree has no leaf buffers"
}

set number 0
foreach sram $srams {
    set pin [[$sram findITerm clk] getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set nearest ""
    set best_distance 0
    foreach leaf $leaves {
        set box [$leaf getBBox]
        set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
        if {$nearest eq "" || $distance < $best_distance} {
            set nearest $leaf
            set best_distance $distance
        }
    }

    set buffer [odb::dbInst_create $block [$nearest getMaster] "sram_clock_buffer_$number"]
    set net    [odb::dbNet_create $block "sram_clock_$number"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    [$sram findITerm clk] connect $net
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    puts [format "%s on the branch of %s, %.1f um away" [$sram getName] [$nearest getName] \
        [expr {$best_distance / double($dbu)}]]
    incr number
}

# ---- long leaves ------------------------------------------------------------
# The tree builder gives a gated branch with few sinks a shallow H-tree, and
# its leaves can spread far: in run 14 one leaf buffer of the queue 4 head
# register drove 11 flops over 114 x 6 um. Sign-off measured 160.5 ps of
# clock slew at TT on 47 such queue head flops of run 10 (limit 60 ps). On run
# 14's tree a scratch session split every leaf wider than 40 um: the worst
# flop clock slew at TT, estimated from placement, fell from 76.6 to 35.6 ps,
# and no flop stayed above 60 ps (24 nets, 86 buffers).
# A clock leaf net that drives only sink pins (flops, clock gates, SRAMs) over a
# span (width + height of the sinks' box) above max_span um gets one buffer
# per group of sinks, the sinks cut along the longer side of their box into
# groups of about max_span/2 um
# each, each buffer at its group's centre and driven by the old net.
proc split_long_clock_leaves {max_span buffer_master} {
    set block  [ord::get_db_block]
    set dbu    [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $buffer_master]
    set count  0
    set split  0
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} continue
        set sinks {}
        set leaf 1
        foreach term [$net getITerms] {
            if {![$term isInputSignal]} continue
            set inst [$term getInst]
            set mname [[$inst getMaster] getName]
            if {[regexp {^(BUF|CKINV|INV)} $mname]} {
                # a dummy load of the tree builder drives nothing
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL" && [llength [$out getITerms]] > 1} { set leaf 0; break }
            }
            set box [$inst getBBox]
            lappend sinks [list $term [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        if {!$leaf || [llength $sinks] < 4} continue
        set xs [lmap s $sinks { lindex $s 1 }]
        set ys [lmap s $sinks { lindex $s 2 }]
        set width  [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($dbu)}]
        set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
        if {$width + $height <= $max_span} continue
        set groups [expr {int(ceil(($width + $height) / ($max_span / 2.0)))}]
        set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $sinks]
        set per [expr {int(ceil(double([llength $sorted]) / $groups))}]
        for {set g 0} {$g * $per < [llength $sorted]} {incr g} {
            set members [lrange $sorted [expr {$g * $per}] [expr {($g + 1) * $per - 1}]]
            set gx [expr {round([tcl::mathop::+ {*}[lmap s $members { lindex $s 1 }]] / double([llength $members]))}]
            set gy [expr {round([tcl::mathop::+ {*}[lmap s $members { lindex $s 2 }]] / double([llength $members]))}]
            set name "clock_split_$count"
            set buffer [odb::dbInst_create $block $master $name]
            set new_net [odb::dbNet_create $block "${name}_net"]
            $new_net setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $new_net
            foreach s $members {
                set term [lindex $s 0]
                $term disconnect
                $term connect $new_net
            }
            $buffer setLocation $gx $gy
            $buffer setPlacementStatus PLACED
            incr count
        }
        puts [format "clock net %s: %d sinks over %.0f x %.0f um split into %d" [$net getName] [llength $sinks] $width $height $g]
        incr split
    }
    puts "clock nets split: $split, buffers added: $count"
}

split_long_clock_leaves 40 $clock_buffer
detailed_placement
global_connect

# ---- constraints with the tree ----------------------------------------------
# Port delays count from the register nearest the mean clock arrival, so the
# constraints are read again now that the tree exists. That register is chosen
# as the constraints are read, so the parasitics are estimated first, or it is
# chosen from a tree without wires.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
constrain_design
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# ---- register tree balance --------------------------------------------------
# On run 18's route the port registers' mean latency came out 49.2 ps after
# the mean of all registers at SS (30.7 ps at FF), against 6.6 ps (9.1 ps)
# estimated here, and sign-off read run 16's pass-through ranks about 55 ps
# late. The register tree's root chain is therefore shortened until the
# estimate leaves room for those 43 ps.
if {[balance_register_tree clk 10.0 43.0] > 0} {
    detailed_placement
    constrain_design
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

set reports $build/reports
foreach scene {slow fast} {
    report_clock_skew -scenes $scene
    report_clock_latency -scenes $scene -clocks clk > $reports/cts_latency_$scene.rpt
}
report_tns
report_wns
report_worst_slack -min

# ---- port register hold margin ----------------------------------------------
# With both scenes loaded, port delays count from the register nearest the
# mean arrival at both corners together. Sign-off reads one corner at a time
# and counts from that corner's own mean, which put inputs up to 13 ps earlier
# at SS and FF. The registers that inputs load are therefore repaired against
# 25 ps of hold uncertainty in place of 8.
set_port_hold_margin 25

# ---- timing repair ----------------------------------------------------------
# Setup is repaired with 25 ps in hand. The flow leaves scan_en free, and
# sign-off's functional mode, which holds it low, timed some gated paths up to
# 12 ps slower at SS. Hold is repaired with 5 ps at both corners, mostly at
# the SRAM inputs, the port registers and where a chain passes from one clock
# gate to the next.
repair_timing -setup -setup_margin 25 -repair_tns 100 -verbose
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# ---- reports ----------------------------------------------------------------
estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
foreach scene {slow fast} {
    report_checks -scenes $scene -path_delay max -format end -group_path_count 3
    report_checks -scenes $scene -path_delay min -format end -group_path_count 3
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/cts_hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
report_cell_usage
report_design_area

save_stage cts
