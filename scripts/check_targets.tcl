# ============================================================================
# check_targets.tcl : pme targets that sign-off does not measure
# ============================================================================

set max_chain_length 600
set chain_count      30
set failures         0

proc verdict {target figure ok} {
    global failures
    if {!$ok} { incr failures }
    puts [format "%-18s %-70s %s" $target $figure [expr {$ok ? "PASS" : "FAIL"}]]
}

if {![info exists ::env(ODB)] || ![file isfile $::env(ODB)]} {
    puts "FAIL  no database: run as ODB=FILE.odb openroad -exit [info script]"
    exit 1
}
set odb [file normalize $::env(ODB)]

# ---- floorplan targets ------------------------------------------------------
# check_floorplan.tcl already judges the starting utilization, the outline
# and the pin edges. It runs in a session of its own on the
# same database, with floorplan.odb from the same folder as the start, and
# its lines for those three targets are taken over.
set ::env(BUILD)       [file dirname $odb]
set ::env(CHECK_STAGE) [file rootname [file tail $odb]]
set floorplan_check    [file join [file dirname [info script]] check_floorplan.tcl]
catch {exec openroad -no_init -no_splash -exit $floorplan_check 2>@1} floorplan_lines

set taken {
    utilization {^(pass|FAIL)  utilization at the start (.*)$}
    outline     {^(pass|FAIL)  outline (.*)$}
    pins        {^(pass|FAIL)  pin sides by interface (.*)$}
}
set measured {}
foreach line [split $floorplan_lines \n] {
    foreach {target pattern} $taken {
        if {[regexp $pattern $line -> result figure]} {
            dict set measured $target [list [expr {$result eq "pass"}] $figure]
        }
    }
}

# ---- database ---------------------------------------------------------------
if {[catch {read_db $odb} message]} {
    puts "FAIL  cannot read $odb: $message"
    exit 1
}
set block [ord::get_db_block]
set core  [$block getCoreArea]

# ---- utilization ------------------------------------------------------------
# Cells and macros over the core, with taps and fill left out as at the start.
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [$master isFiller]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $used / ([$core dx] * double([$core dy]))}]

if {[dict exists $measured utilization]} {
    lassign [dict get $measured utilization] ok figure
    verdict "core utilization" [format "start %s, %s %.1f%%" $figure [file tail $odb] $utilization] $ok
} else {
    verdict "core utilization" [format "start not measured, %s %.1f%%" [file tail $odb] $utilization] 0
}

# ---- outline, pins and Vt ---------------------------------------------------
if {[dict exists $measured pins]} {
    lassign [dict get $measured pins] ok figure
    if {[regexp {\((\d+) wrong: (.*)\)} $figure -> wrong names]} {
        dict set measured pins [list $ok [string trimright "$wrong pins off their edge $names"]]
    }
}
foreach {target name} {outline "die aspect ratio" pins "pin edges"} {
    if {[dict exists $measured $target]} {
        lassign [dict get $measured $target] ok figure
        verdict $name $figure $ok
    } else {
        verdict $name "not measured, check_floorplan.tcl gave no result" 0
    }
}

# The Vt mix is counted over every cell but the macros, taps and fill.
set cells_total 0
set cells_slvt  0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells_total
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr cells_slvt }
}
if {$cells_total > 0} {
    set slvt_share [expr {100.0 * $cells_slvt / $cells_total}]
    verdict "SLVT share" [format "%d of %d instances, %.1f%% (25%% at most)" $cells_slvt $cells_total $slvt_share] \
        [expr {$slvt_share <= 25.0}]
} else {
    verdict "SLVT share" "not measured, no cells in the database" 0
}

# ---- scan chains ------------------------------------------------------------
# Each chain is traced from scan_in[n] through buffers and inverters to the
# SI pin of the next scan flop, and on from its QN, until scan_out[n]. A net
# that reaches no SI pin or port, or more than one, breaks the chain.
proc chain_loads {net} {
    set loads {}
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set inst   [$term getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$term getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend loads [list flop $inst]
        } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend loads {*}[chain_loads [$output getNet]]
                }
            }
        }
    }
    foreach port [$net getBTerms] {
        if {[string match scan_out* [$port getName]]} { lappend loads [list port [$port getName]] }
    }
    return $loads
}

set scan_flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr scan_flops }
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} { incr chains }

set lengths {}
set faults  {}
set visited [dict create]
for {set chain 0} {$chain < $chains} {incr chain} {
    set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set fault  ""
    while {$fault eq ""} {
        set loads {}
        if {$net ne "NULL"} { set loads [chain_loads $net] }
        if {[llength $loads] == 0} {
            set fault "no scan load after $length flops"
            break
        }
        if {[llength $loads] > 1} {
            set fault "forks into [llength $loads] scan loads after $length flops"
            break
        }
        lassign [lindex $loads 0] kind load
        if {$kind eq "port"} {
            if {$load ne "scan_out\[$chain\]"} { set fault "ends on $load after $length flops" }
            break
        }
        if {[dict exists $visited $load]} {
            set fault "meets [$load getName] again after $length flops"
            break
        }
        dict set visited $load $chain
        incr length
        set net [[$load findITerm QN] getNet]
    }
    lappend lengths $length
    if {$fault ne ""} { lappend faults "chain $chain: $fault" }
}

set chained [dict size $visited]
if {$chains == 0} {
    verdict "scan chains" "no scan_in ports" 0
} else {
    set longest [tcl::mathfunc::max {*}$lengths]
    set ok [expr {$chains == $chain_count && $longest <= $max_chain_length &&
                  [llength $faults] == 0 && $chained == $scan_flops && $scan_flops > 0}]
    verdict "scan chains" [format "%d chains (%d), %d to %d flops (%d at most), %d of %d chained" \
        $chains $chain_count [tcl::mathfunc::min {*}$lengths] $longest $max_chain_length \
        $chained $scan_flops] $ok
    foreach fault $faults { puts "    $fault" }
}

# ---- verdict ----------------------------------------------------------------
if {$failures > 0} {
    puts "check_targets: $failures failed on [file tail $odb]"
    exit 1
}
puts "check_targets: all passed on [file tail $odb]"
