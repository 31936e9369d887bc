# ==============================================================================
# port_hold.tcl : west input hold from low-threshold buffers
# ==============================================================================

# At 0.833 ns a west input keeps about 180 ps at SS between its port and its
# flop, and needs some 65 ps at FF to meet hold. A delay cell is 2.5 times
# slower at SS than at FF and an SLVT buffer 2 times, so these inputs get
# their hold from SLVT buffers, in a repair pass that can change nothing
# else, and the stage's own repairs then leave those paths as they are.

set block [ord::get_db_block]

# ==============================================================================
# Paths from the ports to their flops
# ==============================================================================

# Instances and nets from each port to the flops it reaches
proc port_paths {block ports} {
    set path_insts {}
    set path_nets {}
    foreach bterm [$block getBTerms] {
        if {![string match $ports [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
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
    list $path_insts $path_nets
}

lassign [port_paths $block $port_hold_ports] path_insts path_nets
puts [format "port hold: %d instances and %d nets on the paths of %s" [dict size $path_insts] \
    [dict size $path_nets] $port_hold_ports]

# ==============================================================================
# Repair of those paths alone
# ==============================================================================

# An earlier stage's pass left these paths held from the general repair.
foreach inst [dict values $path_insts] {
    $inst setDoNotTouch 0
}
foreach net [dict values $path_nets] {
    $net setDoNotTouch 0
}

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
repair_timing -hold -hold_margin $port_hold_margin
unset_dont_use [get_lib_cells */BUF*]
set_dont_use $dont_use_cells

foreach inst $held_insts {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

# The general repair that follows must not pad these paths again to its own
# margin, which it would do with delay cells.
lassign [port_paths $block $port_hold_ports] path_insts path_nets
foreach inst [dict values $path_insts] {
    $inst setDoNotTouch 1
}
foreach net [dict values $path_nets] {
    $net setDoNotTouch 1
}
