# ============================================================================
# port_skew.tcl : port register clock arrival, repaired in place
# ============================================================================
#
# Sourced after clock_balance.tcl and repair_routed.tcl. Sign-off holds every
# register on a port path to within 50 ps of the port registers' mean clock
# arrival at SS. Run 28's route reached the staging flop of reset copy 19
# (core_reset_sync.gen_copy[19].staged_second, the head of a scan chain) at
# 55.3 ps after that mean: its clock comes through a split buffer and a leaf
# buffer that drive only a few flops, on 71 and 61 ps of wire further up.
#
# repair_port_skew takes the clock buffers above each port register that
# arrives more than limit ps after the mean, leaf first, to the next faster
# threshold voltage, which keeps the outline and pins, so no wire changes.
# A buffer whose subtree holds more than max_sinks registers is left alone,
# and a swap that lowers the worst setup or hold slack of the session is
# undone. Rounds repeat until no port register is late or no buffer changes.
# Returns the swaps as a dictionary of instance and master.

# The next faster flavour of a master: RVT to LVT, LVT to SLVT.
proc faster_vt_master {name} {
    foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
        if {[string match *$from $name]} {
            return [string range $name 0 end-[string length $from]]$to
        }
    }
    return ""
}

# Registers (clock pins of sequential cells) below a clock buffer.
proc clock_subtree_registers {inst} {
    set count 0
    set todo [list $inst]
    while {[llength $todo]} {
        set todo [lassign $todo driver]
        foreach term [$driver getITerms] {
            if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
            foreach sink [[$term getNet] getITerms] {
                if {[$sink isOutputSignal]} continue
                set master [[$sink getInst] getMaster]
                if {[[$sink getMTerm] getName] eq "CLK" && ![regexp {^ICG} [$master getName]]} {
                    incr count
                } elseif {[[$sink getMTerm] getName] in {A CLK}} {
                    lappend todo [$sink getInst]
                }
            }
        }
    }
    return $count
}

proc repair_port_skew {clock limit max_sinks rounds} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set ports [clock_port_registers $clock]
    set swaps [dict create]
    for {set round 1} {$round <= $rounds} {incr round} {
        set latencies [register_latencies $clock slow]
        set mean [mean [lmap name $ports { dict get $latencies $name }]]
        set late {}
        foreach name $ports {
            if {[dict get $latencies $name] - $mean > $limit} { lappend late $name }
        }
        if {[llength $late] == 0} break
        set changed 0
        set undone  0
        foreach name $late {
            foreach driver [clock_drivers $name] {
                set inst [$block findInst $driver]
                set master [$inst getMaster]
                if {![regexp {^BUF} [$master getName]]} break
                if {[clock_subtree_registers $inst] > $max_sinks} break
                set faster [faster_vt_master [$master getName]]
                if {$faster eq "" || [$db findMaster $faster] eq "NULL"} continue
                set setup [worst_slack -max]
                set hold  [worst_slack -min]
                $inst swapMaster [$db findMaster $faster]
                if {[worst_slack -max] < $setup || [worst_slack -min] < $hold} {
                    $inst swapMaster $master
                    incr undone
                    continue
                }
                dict set swaps $driver $faster
                incr changed
                break
            }
        }
        puts [format "port skew in place, round %d: %d port registers over %.1f ps after the mean of %.1f ps, %d clock buffers faster, %d swaps undone" \
            $round [llength $late] $limit $mean $changed $undone]
        if {$changed == 0} break
    }
    return $swaps
}
