# ==============================================================================
# port_balance.tcl : port registers moved to leaves near the mean
# ==============================================================================

# The tree builder hangs registers of another cell type, such as the port
# flops with an asynchronous clear, on a branch of their own, which reached
# them 42.8 ps after the mean arrival in run r17. Each port register that
# lies too far from the mean moves to the net of the ungated tree nearby
# whose arrival brings it nearest the mean.

source $flow_dir/clock_report.tcl

estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set port_registers [port_registers]

# ==============================================================================
# Arrivals
# ==============================================================================

proc register_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock clk_core -rise_clock clk_core -edge_triggered -clock_pins] {
        set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
        set latency [clock_latency [get_full_name $pin] clk_core slow]
        if {$latency ne ""} {
            dict set arrivals [$inst getName] $latency
        }
    }
    return $arrivals
}

proc worst_port_offset {arrivals mean} {
    set worst 0.0
    foreach name [dict keys $::port_registers] {
        if {[dict exists $arrivals $name]} {
            set worst [expr {max($worst, abs([dict get $arrivals $name] - $mean))}]
        }
    }
    return $worst
}

set arrivals [register_arrivals]
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
puts [format "port balance: %d port registers, mean arrival %.1f ps, worst port offset %.1f ps at the slow corner" \
    [dict size $port_registers] $mean [worst_port_offset $arrivals $mean]]

# ==============================================================================
# Free tree nets
# ==============================================================================

# Every net of the ungated tree, from the root through buffers, with the
# arrival at its driver's output and the driver's place. A register moved
# there arrives that much earlier or later than at its own driver.
proc driver_arrival {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            set inst [$iterm getInst]
            set pin [$inst getName]/[[$iterm getMTerm] getName]
            return [list [clock_latency $pin clk_core slow] $inst]
        }
    }
    return {}
}

set tree_nets {}
set frontier [list [[$block findBTerm clk_core] getNet]]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        set driver [driver_arrival $net]
        if {[llength $driver] && [lindex $driver 0] ne ""} {
            lassign $driver arrival buffer
            lappend tree_nets [list $net $arrival {*}[$buffer getLocation]]
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getIoType] eq "INPUT"} {
                lappend next [[$inst findITerm Y] getNet]
            }
        }
    }
    set frontier $next
}

# ==============================================================================
# Moves
# ==============================================================================

set moved 0
set reach [expr {round($port_tree_reach * $dbu)}]
dict for {name register} $port_registers {
    if {![dict exists $arrivals $name]} continue
    set offset [expr {[dict get $arrivals $name] - $mean}]
    if {abs($offset) <= $port_skew_target || [behind_gate $register]} continue
    lassign [$register getLocation] x y
    set clock_pin [$register findITerm CLK]
    set own [driver_arrival [$clock_pin getNet]]
    if {![llength $own] || [lindex $own 0] eq ""} continue
    set pin_delay [expr {[dict get $arrivals $name] - [lindex $own 0]}]
    set best ""
    foreach entry $tree_nets {
        lassign $entry net arrival net_x net_y
        if {$net eq [$clock_pin getNet]} continue
        if {abs($net_x - $x) + abs($net_y - $y) > $reach} continue
        set estimate [expr {$arrival + $pin_delay - $mean}]
        if {$best eq "" || abs($estimate) < abs([lindex $best 1])} {
            set best [list $net $estimate]
        }
    }
    if {$best eq "" || abs([lindex $best 1]) >= abs($offset)} {
        puts [format "port balance: %s at %+.1f ps has no better tree net within %.0f um" $name $offset $port_tree_reach]
        continue
    }
    set old_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect [lindex $best 0]
    puts [format "port balance: %s moved from %s (%+.1f ps) to %s (%+.1f ps expected)" $name [$old_net getName] \
        $offset [[lindex $best 0] getName] [lindex $best 1]]
    incr moved

    # A branch left without loads goes, buffer by buffer
    set net $old_net
    while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [[lindex [$net getITerms] 0] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} break
        set above [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $above
    }
}

estimate_parasitics -placement
set arrivals [register_arrivals]
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
puts [format "port balance: %d registers moved, mean arrival %.1f ps, worst port offset %.1f ps at the slow corner" \
    $moved $mean [worst_port_offset $arrivals $mean]]
