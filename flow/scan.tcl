# ============================================================================
# scan.tcl : swap every plain flop for its scan twin
# ============================================================================

source [file join [file dirname [info script]] common.tcl]
open_stage pdn

set db    [ord::get_db]
set block [ord::get_db_block]

# ---- scan flops -------------------------------------------------------------
# SDFHxN is DFFHQNxN with a scan multiplexer, and has the same QN output. SE
# goes to scan_en, which the flow leaves free, so the placement and repair
# see the shift enable's real load. Until the chains are stitched, SI takes
# the flop's own D, which adds no net and no new path.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} continue
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        set net [[$inst findITerm $pin] getNet]
        if {$net ne "NULL"} { dict set nets $pin $net }
    }

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    [$scan_flop findITerm SI] connect [dict get $nets D]
    incr swapped
}
global_connect

# ---- checks -----------------------------------------------------------------
set plain 0
set scan  0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match DFFH* $master]} { incr plain }
    if {[string match SDFH* $master]} { incr scan }
}
puts "scan flops: $scan swapped $swapped, plain flops left: $plain"
if {$plain > 0} {
    utl::error FLW 10 "$plain flops have no scan twin"
}

save_stage scan
