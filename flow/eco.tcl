# ============================================================================
# eco.tcl : kit-update ECO on the routed pme database
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] incremental.tcl]
source [file join [file dirname [info script]] repair_routed.tcl]
define_corner_scenes

# ---- updated kit ------------------------------------------------------------
set kit     $build/kit
set reports $build/reports
file mkdir $reports

set file [open $kit/banned_cells.txt]
set banned [split [string trim [read $file]]]
close $file
if {[llength $banned] == 0} {
    utl::error FLW 70 "no banned cells in $kit/banned_cells.txt"
}

# The updated setRC.tcl is sourced after the platform's, so its layer and
# wire RC win.
proc constrain_eco {} {
    global kit banned
    constrain_design
    source $kit/setRC.tcl
    set_wire_rc -clock -layer M5
    set_dont_use [get_lib_cells -quiet $banned]
}

# ---- start database ---------------------------------------------------------
set ::clock_tree_built 1
read_db $::env(ECO_START)
constrain_eco
set_layers

set db    [ord::get_db]
set block [ord::get_db_block]

# Macros, ports and the pass-through ranks stay exactly where they are, so
# repair may neither resize nor move the flops.
set_dont_touch [get_cells passthrough.*]

# ---- extraction with the updated rules --------------------------------------
# The port registers are read again once parasitics exist, as in route.tcl.
extract_spef $::env(ECO_START) $kit/rcx_patterns.rules $build/eco_start.spef
constrain_eco
read_spef_scenes $build/eco_start.spef
set_port_hold_margin 15
report_repair_timing eco_start

# ---- banned cells -----------------------------------------------------------
remove_fillers
global_route -start_incremental

# New and changed nets are estimated from their placement, the rest keep the
# extraction, as in post_route.tcl.
estimate_parasitics -placement
read_spef_scenes $build/eco_start.spef
set snapshot [layout_snapshot]

# XOR2, XNOR2 and INV have a full-strength twin of the same footprint
# height. AOI333 and OAI333 come in one size only, so each becomes the
# non-inverting AO333 or OA333 on the same inputs and an INVx1 that drives
# the original output net. The new cells carry the old name and a suffix.
set like_cells  {XOR2xp5 XOR2x1 XNOR2xp5 XNOR2x1 INVxp33 INVx1 INVxp67 INVx1}
set split_cells {AOI333xp33 AO333x1 OAI333xp33 OA333x1}

proc split_cell {inst gate_base flavour} {
    global db block
    set name [$inst getName]
    set gate     [odb::dbInst_create $block [$db findMaster ${gate_base}_$flavour] ${name}_or]
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_$flavour] ${name}_inv]
    set middle   [odb::dbNet_create $block ${name}_n]

    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$term getSigType] in {POWER GROUND}} continue
        if {[$term isOutputSignal]} {
            [$inverter findITerm Y] connect $net
        } else {
            [$gate findITerm [[$term getMTerm] getName]] connect $net
        }
    }
    [$gate findITerm Y] connect $middle
    [$inverter findITerm A] connect $middle

    foreach cell [list $gate $inverter] {
        $cell setOrient [$inst getOrient]
        $cell setLocation {*}[$inst getLocation]
        $cell setPlacementStatus PLACED
    }
    odb::dbInst_destroy $inst
}

set replaced [dict create]
set swapped  0
set split    0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $banned} continue
    if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> base flavour]} {
        utl::error FLW 71 "banned cell $master has no flavour suffix"
    }
    dict set replaced [$inst getName] $master
    if {[dict exists $like_cells $base]} {
        $inst swapMaster [$db findMaster [dict get $like_cells $base]_$flavour]
        incr swapped
    } elseif {[dict exists $split_cells $base]} {
        split_cell $inst [dict get $split_cells $base] $flavour
        incr split
    } else {
        utl::error FLW 72 "banned cell $master has no replacement"
    }
}
puts "banned instances replaced: [dict size $replaced] ($swapped resized, $split split in two)"

# ---- repair at the updated RC -----------------------------------------------
# Repair keeps the extracted parasitics of the start. Global-route estimates
# read 100 ps of setup better than extraction on a routed database, so they
# would leave paths unrepaired. Buffers are bounded to 1% of instances a step
# to keep the ECO inside its change budget.
#
# The split cells' new nets stopped repair_design with EST-0104, so the
# estimate and the extraction are read again first.
estimate_parasitics -placement
read_spef_scenes $build/eco_start.spef
report_repair_timing eco_replaced

# Weak cells are held back from the electrical and setup repair, as in
# post_route.tcl.
set weak_cells {HB* BUFx2_* *xp33*}
set_dont_use $weak_cells
repair_design -slew_margin 0 -cap_margin 0
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_iterations 100 \
    -max_buffer_percent 1 -skip_buffer_removal -verbose
unset_dont_use $weak_cells
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use [get_lib_cells -quiet $banned]
repair_timing -hold -hold_margin 0 -max_buffer_percent 1 -skip_buffer_removal -verbose

# ---- legalisation and rerouting ---------------------------------------------
# Every signal net is routed again from the guides, as in post_route.tcl:
# with only the changed nets unrouted, run 18's detailed route stopped with
# DRT-1231 on a pin that the change had not touched.
# As in the frozen layout, no cell goes beneath a supply via stack column;
# route_and_fill removes the blockages before the fill.
supply_column_blockages
legalise_changed $snapshot $replaced
reroute_changed $snapshot $reports/eco_congestion.rpt 1

# ---- detailed route ---------------------------------------------------------
# As in post_route.tcl, the route runs until the router finds no violation,
# or to the end of round 16. ECO_ROUTE_ROUNDS sets another last round.
set route_rounds 16
if {[info exists ::env(ECO_ROUTE_ROUNDS)]} { set route_rounds $::env(ECO_ROUTE_ROUNDS) }
route_and_fill $route_rounds eco_route

save_stage post_route

# ---- repair on the ECO's route ----------------------------------------------
# As in route_repair.tcl: swaps of threshold voltage on the extraction of
# this route at the updated RC, made on a fresh copy of the routed database
# so that every wire stays. The banned cells stay barred.
extract_spef $build/post_route.odb $kit/rcx_patterns.rules $build/eco_repair_start.spef
constrain_eco
read_spef_scenes $build/eco_repair_start.spef
set_port_hold_margin 15
report_repair_timing eco_repair_start
set swaps [repair_in_place eco_repair {} $banned]
write_swapped $build/post_route.odb $swaps $build/route_repair.odb

# ---- timing at the updated RC -----------------------------------------------
extract_spef $build/route_repair.odb $kit/rcx_patterns.rules $build/eco_final.spef
constrain_eco
read_spef_scenes $build/eco_final.spef
report_repair_timing eco_final
report_design_area
report_cell_usage
