# ==============================================================================
# port_balance.tcl : port registers moved to leaves near the mean
# ==============================================================================

# The tree builder hangs registers of another cell type, such as the port
# flops with an asynchronous clear, on a branch of their own, which reached
# them 42.8 ps after the mean arrival in run r17. Each port register that
# lies too far from the mean moves to the free leaf nearby whose registers
# are nearest the mean.

source $flow_dir/clock_report.tcl

estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ==============================================================================
# Port registers
# ==============================================================================

# The register behind each west and east port, through buffers, inverters
# and delay cells, of any flop type
proc port_register {bterm} {
    set net [$bterm getNet]
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(SDF|DFF)} $master] && $pin eq ($forward ? "D" : "QN")} {
                return $inst
            }
            if {![regexp {^(BUF|INV|CKINV|HB)} $master]} continue
            if {$forward && $pin eq "A"} {
                set next [[$inst findITerm Y] getNet]
            } elseif {!$forward && $pin eq "Y"} {
                set next [[$inst findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

set port_registers {}
foreach bterm [$block getBTerms] {
    if {![regexp {^(fdi|fab)_} [$bterm getName]]} continue
    set register [port_register $bterm]
    if {$register ne ""} {
        dict set port_registers [$register getName] $register
    }
}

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
# Free leaves
# ==============================================================================

# Each leaf buffer of the ungated tree with the mean arrival of its registers
set leaves {}
foreach leaf [leaf_buffers [[$block findBTerm clk_core] getNet]] {
    set net [[$leaf findITerm Y] getNet]
    set sum 0.0
    set count 0
    foreach iterm [$net getITerms] {
        set name [[$iterm getInst] getName]
        if {[dict exists $arrivals $name]} {
            set sum [expr {$sum + [dict get $arrivals $name]}]
            incr count
        }
    }
    if {$count} {
        lappend leaves [list $leaf $net [expr {$sum / $count}] {*}[$leaf getLocation]]
    }
}

# ==============================================================================
# Moves
# ==============================================================================

set moved 0
set reach [expr {round($port_leaf_reach * $dbu)}]
dict for {name register} $port_registers {
    if {![dict exists $arrivals $name]} continue
    set offset [expr {[dict get $arrivals $name] - $mean}]
    if {abs($offset) <= $port_skew_target || [behind_gate $register]} continue
    lassign [$register getLocation] x y
    set clock_pin [$register findITerm CLK]
    set best ""
    foreach leaf $leaves {
        lassign $leaf buffer net leaf_arrival leaf_x leaf_y
        if {$net eq [$clock_pin getNet]} continue
        if {abs($leaf_x - $x) + abs($leaf_y - $y) > $reach} continue
        if {$best eq "" || abs($leaf_arrival - $mean) < abs([lindex $best 2] - $mean)} {
            set best $leaf
        }
    }
    if {$best eq "" || abs([lindex $best 2] - $mean) >= abs($offset)} {
        puts [format "port balance: %s at %+.1f ps has no better leaf within %.0f um" $name $offset $port_leaf_reach]
        continue
    }
    set old_net [$clock_pin getNet]
    $clock_pin disconnect
    $clock_pin connect [lindex $best 1]
    puts [format "port balance: %s moved from %s (%+.1f ps) to %s (%+.1f ps)" $name [$old_net getName] $offset \
        [[lindex $best 1] getName] [expr {[lindex $best 2] - $mean}]]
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
