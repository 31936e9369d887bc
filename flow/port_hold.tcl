# ==============================================================================
# port_hold.tcl : west input hold from low-threshold buffers
# ==============================================================================

# At 0.833 ns a west input keeps about 180 ps at SS between its port and its
# flop, and needs some 65 ps at FF to meet hold. A delay cell is 2.5 times
# slower at SS than at FF and an SLVT buffer 2 times, so these inputs get
# their hold from SLVT buffers, in a repair pass that can change nothing
# else. The flow's own hold repair then finds them met.

set block [ord::get_db_block]

# ==============================================================================
# Paths from the ports to their flops
# ==============================================================================

set path_insts {}
set path_nets {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $port_hold_ports $name] || [$bterm getIoType] ne "INPUT"} continue
    set nets [list [$bterm getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL" || [dict exists $path_nets [$net getName]]} continue
        dict set path_nets [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [regexp {^(SDF|DFF|ASYNC|ICG)} [$master getName]]} continue
            dict set path_insts [$inst getName] $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend nets [$output getNet]
                }
            }
        }
    }
}
puts [format "port hold: %d instances and %d nets on the paths of %s" [dict size $path_insts] \
    [dict size $path_nets] $port_hold_ports]

# ==============================================================================
# Repair of those paths alone
# ==============================================================================

# Everything else is held for the pass, and only what the pass held is let go.
set held_insts {}
foreach inst [$block getInsts] {
    if {![$inst isDoNotTouch] && ![dict exists $path_insts [$inst getName]]} {
        $inst setDoNotTouch 1
        lappend held_insts $inst
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![$net isDoNotTouch] && ![dict exists $path_nets [$net getName]]} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}

set_dont_use [get_lib_cells {*/BUF* */HB*}]
unset_dont_use [get_lib_cells */$port_hold_buffer]
repair_timing -hold -hold_margin $port_hold_margin -max_passes 20
unset_dont_use [get_lib_cells */BUF*]
set_dont_use $dont_use_cells

foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}
