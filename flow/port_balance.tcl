# ==============================================================================
# port_balance.tcl : port registers brought near the mean arrival
# ==============================================================================

# After the tree, a leaf whose port registers lie too far from the mean
# arrival is hung from another net of the ungated tree, and a port register
# left too far moves alone, each to the net nearby whose arrival brings it
# nearest the mean.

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
# arrival at its driver's output, the driver, and the nets below it. Nets
# that feed a macro clock buffer are left out.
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

set tree {}
set parent_of {}
set frontier [list [[$block findBTerm clk_core] getNet]]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        set driver [driver_arrival $net]
        set macro 0
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[string match macro_clock_buffer* [$inst getName]]} {
                set macro 1
            }
            if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getIoType] eq "INPUT"} {
                set below [[$inst findITerm Y] getNet]
                dict set parent_of [$below getName] $net
                lappend next $below
            }
        }
        if {!$macro && [llength $driver] && [lindex $driver 0] ne ""} {
            dict set tree [$net getName] [list $net {*}$driver]
        }
    }
    set frontier $next
}

# Whether net lies at or below the net named top
proc below {net top_name} {
    while {1} {
        if {[$net getName] eq $top_name} {
            return 1
        }
        if {![dict exists $::parent_of [$net getName]]} {
            return 0
        }
        set net [dict get $::parent_of [$net getName]]
    }
}

# The tree net within reach of (x, y), outside the branch named own, whose
# arrival less the given one brings the offsets nearest the mean, as
# {net shift worst}, or ""
proc best_net {x y arrival offsets own} {
    global tree reach
    set best ""
    dict for {name entry} $tree {
        lassign $entry net net_arrival driver
        if {[below $net $own]} continue
        lassign [$driver getLocation] net_x net_y
        if {abs($net_x - $x) + abs($net_y - $y) > $reach} continue
        set shift [expr {$net_arrival - $arrival}]
        set worst [tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset + $shift)} }]]
        if {$best eq "" || $worst < [lindex $best 2]} {
            set best [list $net $shift $worst]
        }
    }
    return $best
}

# A branch left without loads goes, buffer by buffer
proc remove_empty {net} {
    while {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        set driver [[lindex [$net getITerms] 0] getInst]
        if {![string match BUF* [[$driver getMaster] getName]]} break
        set above [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $above
    }
}

set reach [expr {round($port_tree_reach * $dbu)}]
set moved 0
set moves {}

# ==============================================================================
# Leaves
# ==============================================================================

# A leaf whose port registers lie too far from the mean is hung, with every
# register on it, from another tree net, which keeps the loads of the tree.
set moved_leaves {}
dict for {name entry} $tree {
    lassign $entry net net_arrival leaf
    set offsets {}
    foreach iterm [$net getITerms] {
        set register [[$iterm getInst] getName]
        if {[dict exists $port_registers $register] && [dict exists $arrivals $register]} {
            lappend offsets [expr {[dict get $arrivals $register] - $mean}]
        }
    }
    if {![llength $offsets]} continue
    set worst [tcl::mathfunc::max {*}[lmap offset $offsets { expr {abs($offset)} }]]
    if {$worst <= $port_skew_target || ![dict exists $parent_of $name]} continue
    set parent [dict get $parent_of $name]
    set parent_driver [driver_arrival $parent]
    if {![llength $parent_driver] || [lindex $parent_driver 0] eq ""} continue
    lassign [$leaf getLocation] x y
    set best [best_net $x $y [lindex $parent_driver 0] $offsets $name]
    if {$best eq "" || [lindex $best 2] > $port_skew_target || [lindex $best 2] >= $worst} {
        puts [format "port balance: leaf %s at %.1f ps has no better tree net within %.0f um" $name $worst $port_tree_reach]
        continue
    }
    set input [$leaf findITerm A]
    $input disconnect
    $input connect [lindex $best 0]
    lappend moves [list $input $parent]
    dict set moved_leaves $name 1
    puts [format "port balance: leaf %s with %d port registers at %.1f ps moved from %s to %s (%.1f ps expected)" \
        $name [llength $offsets] $worst [$parent getName] [[lindex $best 0] getName] [lindex $best 2]]
    incr moved [llength $offsets]
}

# ==============================================================================
# Single registers
# ==============================================================================

# A register still too far from the mean moves alone, at most two onto any
# one net, so that no net gains much load.
set added {}
dict for {name register} $port_registers {
    if {![dict exists $arrivals $name] || [behind_gate $register]} continue
    set offset [expr {[dict get $arrivals $name] - $mean}]
    set clock_pin [$register findITerm CLK]
    set own [$clock_pin getNet]
    if {abs($offset) <= $port_skew_target || [dict exists $moved_leaves [$own getName]]} continue
    set own_driver [driver_arrival $own]
    if {![llength $own_driver] || [lindex $own_driver 0] eq ""} continue
    lassign [$register getLocation] x y
    set best [best_net $x $y [lindex $own_driver 0] [list $offset] [$own getName]]
    if {$best ne "" && [dict exists $added [[lindex $best 0] getName]] && [dict get $added [[lindex $best 0] getName]] >= 2} {
        set best ""
    }
    if {$best eq "" || [lindex $best 2] > $port_skew_target} {
        puts [format "port balance: %s at %+.1f ps has no better tree net within %.0f um" $name $offset $port_tree_reach]
        continue
    }
    $clock_pin disconnect
    $clock_pin connect [lindex $best 0]
    lappend moves [list $clock_pin $own]
    dict incr added [[lindex $best 0] getName]
    puts [format "port balance: %s moved from %s (%+.1f ps) to %s (%.1f ps expected)" $name [$own getName] \
        $offset [[lindex $best 0] getName] [lindex $best 2]]
    incr moved
}

# ==============================================================================
# Result
# ==============================================================================

# The placement's parasitics judge the moves only roughly (a leaf read
# 18.7 ps here came out 28.8 ps after routing when it stayed), so the moves
# stand, and the own skew check and sign-off judge the routed layout.
foreach move $moves {
    remove_empty [lindex $move 1]
}
estimate_parasitics -placement
set arrivals [register_arrivals]
set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
puts [format "port balance: %d registers moved, mean arrival %.1f ps, worst port offset %.1f ps at the slow corner" \
    $moved $mean [worst_port_offset $arrivals $mean]]
