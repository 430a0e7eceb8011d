# ============================================================================
# clock_balance.tcl : port register latency against the clock tree
# ============================================================================

# Latency of each register of the clock at one scene, in ps, counted as the
# port budgets count it (sdc.tcl): {instance latency}.
proc register_latencies {clock scene} {
    set found [dict create]
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    dict for {pin corners} [dict get $all $clock] {
        dict set found [get_full_name [$pin instance]] [expr {[dict get $corners $scene] * 1e12}]
    }
    return $found
}

proc port_register_names {} {
    set names [dict create]
    foreach port [all_inputs -no_clocks] {
        if {[get_full_name $port] in {rst_n presetn test_mode scan_en}} continue
        foreach cell [get_fanout -from $port -flat -endpoints_only -only_cells] {
            dict set names [get_full_name $cell] 1
        }
    }
    foreach port [all_outputs] {
        foreach cell [get_fanin -to $port -flat -startpoints_only -only_cells] {
            dict set names [get_full_name $cell] 1
        }
    }
    return [dict keys $names]
}

# The buffers and clock gates between a register's clock pin and the port.
proc clock_drivers {name} {
    set term [[sta::sta_to_db_inst [get_cells $name]] findITerm CLK]
    set drivers {}
    while {$term ne "NULL" && [$term getNet] ne "NULL"} {
        set driver [[$term getNet] getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        lappend drivers [$inst getName]
        set term [$inst findITerm A]
        if {$term eq "NULL"} { set term [$inst findITerm CLK] }
    }
    return $drivers
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Mean latency of the port registers less that of all registers, at the
# slow and the fast scene, with the worst single port register at slow.
proc port_register_offset {clock ports} {
    set offsets {}
    foreach scene {slow fast} {
        set latencies [register_latencies $clock $scene]
        set all_mean [mean [dict values $latencies]]
        lappend offsets [expr {[mean [lmap name $ports { dict get $latencies $name }]] - $all_mean}]
        if {$scene eq "slow"} {
            set worst [tcl::mathfunc::max {*}[lmap name $ports { expr {abs([dict get $latencies $name] - $all_mean)} }]]
        }
    }
    puts [format "%s: port register mean %+.1f ps from the mean of all registers at slow, %+.1f at fast, worst register %.1f ps at slow" \
        $clock {*}$offsets $worst]
    return [lindex $offsets 0]
}

proc clock_port_registers {clock} {
    set latencies [register_latencies $clock slow]
    set ports {}
    foreach name [port_register_names] {
        if {[dict exists $latencies $name]} { lappend ports $name }
    }
    return $ports
}

# The tree builder puts the ungated registers, nearly every port register
# among them, on a subtree behind a chain of delay buffers at the root, and
# balances it against the gated registers on estimated wires. Buffers of
# that chain are removed until the port registers' mean latency at the slow
# scene, with the allowance that routing adds, comes within the target of
# the mean of all registers.
proc balance_register_tree {clock target allowance} {
    set ports  [clock_port_registers $clock]
    set offset [expr {[port_register_offset $clock $ports] + $allowance}]

    set shared [dict create]
    foreach name $ports {
        foreach driver [clock_drivers $name] {
            if {[string match delaybuf_* $driver]} { dict incr shared $driver }
        }
    }
    set chain {}
    dict for {driver count} $shared {
        if {$count >= 0.95 * [llength $ports]} { lappend chain $driver }
    }
    if {[llength $chain] == 0 || $offset < $target} {
        puts "$clock: no delay buffer removed"
        return 0
    }

    set latencies [register_latencies $clock slow]
    set under 0
    dict for {name latency} $latencies {
        if {[lindex $chain 0] in [clock_drivers $name]} { incr under }
    }
    set share [expr {double($under) / [dict size $latencies]}]
    set buffer [lindex $chain 0]
    set step [expr {[get_property [get_pins $buffer/Y] arrival_max_rise] - [get_property [get_pins $buffer/A] arrival_max_rise]}]
    set count [expr {min([llength $chain], int(round($offset / ($step * (1.0 - $share)))))}]
    puts [format "%s: %d of %d registers behind a chain of %d delay buffers of %.1f ps, %d removed" \
        $clock $under [dict size $latencies] [llength $chain] $step $count]
    if {$count == 0} { return 0 }

    remove_buffers {*}[lrange $chain 0 [expr {$count - 1}]]
    port_register_offset $clock $ports
    return $count
}
