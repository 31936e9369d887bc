# ==============================================================================
# spare_leaves.tcl : spare flops onto the nearest shared clock leaf
# ==============================================================================

# The tree builder gives a spare flop far from other registers a leaf of its
# own. Each spare flop on a leaf that clocks spare flops alone is hung on the
# nearest leaf of the ungated tree that also clocks other registers, and the
# buffers left without a load are taken out. A leaf is as near as its nearest
# pin, buffer or register, because the router joins the new pin to the
# nearest point of the leaf's wire.
#
# A spare flop with no shared leaf within 40 um keeps its own leaf. Spare
# flops hung 84 to 90 um from their leaves reached 61 to 68 ps of clock slew
# at the typical corner, over the 60 ps limit, and the spare's own leaf
# buffer is sized for it.
set spare_leaf_reach 40.0

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc is_spare_flop {inst} {
    expr {[string match spare_* [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]}
}

# ==============================================================================
# Ungated tree of the spare flops' clock
# ==============================================================================

set tree_nets {}
set driver_of [dict create]
set nets [list [[$block findBTerm $spare_flop_clock] getNet]]
while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $tree_nets [$net getName]]} continue
    dict set tree_nets [$net getName] $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^BUF} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                dict set driver_of [$output getName] $inst
                lappend nets $output
            }
        }
    }
}

# ==============================================================================
# Leaves shared with other registers, and spare flops on leaves of their own
# ==============================================================================

set shared {}
set alone {}
dict for {name net} $tree_nets {
    if {![dict exists $driver_of $name]} continue
    set spares {}
    set registers 0
    set other_loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[is_spare_flop $inst]} {
            lappend spares $iterm
        } elseif {[regexp {^(SDF|DFF|ASYNC)} [[$inst getMaster] getName]]} {
            incr registers
        } else {
            incr other_loads
        }
    }
    # A leaf clocks registers alone; nets higher in the tree are passed over.
    if {$other_loads} {
        continue
    }
    if {$registers} {
        lappend shared [list $net [dict get $driver_of $name]]
    } else {
        lappend alone {*}$spares
    }
}
if {![llength $shared]} {
    error "spare leaves: no shared leaf of $spare_flop_clock found"
}

# ==============================================================================
# Moves
# ==============================================================================

set farthest 0.0
set moved 0
set kept 0
set emptied {}
foreach iterm $alone {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    foreach leaf $shared {
        lassign $leaf net buffer
        foreach pin [$net getITerms] {
            lassign [[$pin getInst] getLocation] pin_x pin_y
            set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$best eq "" || $distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    if {$best_distance > $spare_leaf_reach * $dbu} {
        incr kept
        continue
    }
    lappend emptied [$iterm getNet]
    $iterm disconnect
    $iterm connect $best
    incr moved
    set farthest [expr {max($farthest, $best_distance / double($dbu))}]
}

# Buffers left without a load go, up the tree as far as they empty it.
set removed 0
while {[llength $emptied]} {
    set net [lindex $emptied 0]
    set emptied [lrange $emptied 1 end]
    if {[catch {$net getName} name] || ![dict exists $driver_of $name]} continue
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            incr loads
        }
    }
    if {$loads} continue
    set buffer [dict get $driver_of $name]
    set feed [[$buffer findITerm A] getNet]
    dict unset driver_of $name
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    incr removed
    lappend emptied $feed
}

puts [format "spare leaves: %d spare flops moved to shared leaves, farthest %.1f um from a pin of the leaf, %d kept beyond %.0f um, %d buffers removed" \
    $moved $farthest $kept $spare_leaf_reach $removed]
