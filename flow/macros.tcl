# ==============================================================================
# macros.tcl : macro field of table copies, tracker banks and log
# ==============================================================================

# ==============================================================================
# Macros by role
# ==============================================================================

# Returns {role key} pairs to instances: {home 0}, {perm 2}, {tracker 1:0} for
# slot 1 bank 0, and {log 0}.
proc macros_by_role {} {
    global macro_roles
    set found {}
    foreach inst [block_instances] {
        set master [[$inst getMaster] getName]
        set name [$inst getName]
        set role ""
        foreach {candidate spec} $macro_roles {
            lassign $spec role_master pattern
            if {$master eq $role_master && [string match $pattern $name]} {
                set role $candidate
                break
            }
        }
        if {$role eq ""} {
            error "macro $name ($master) matches no role"
        }
        set indexes [lmap {whole index} [regexp -all -inline {\[([0-9]+)} $name] { set index }]
        switch $role {
            log     { set key 0 }
            tracker { set key [lindex $indexes 0]:[lindex $indexes 1] }
            default { set key [lindex $indexes 0] }
        }
        if {[dict exists $found $role $key]} {
            error "macros $name and [[dict get $found $role $key] getName] both claim $role $key"
        }
        dict set found $role $key $inst
    }
    return $found
}

# ==============================================================================
# Columns
# ==============================================================================

# The instances of a column, bottom to top, with their heights and the bottoms
# that centre each one on its slot's lane. A role of "-" leaves the slot out.
proc column_macros {macros roles lane_height core_y0} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set insts {}
    set heights {}
    set wanted {}
    set slot 0
    foreach role $roles {
        lassign [split $role :] role bank
        if {$role ne "-"} {
            set key [expr {$bank eq "" ? $slot : "$slot:$bank"}]
            if {![dict exists $macros $role $key]} {
                error "no $role macro for slot $key"
            }
            set inst [dict get $macros $role $key]
            set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
            lappend insts $inst
            lappend heights $height
            lappend wanted [expr {$core_y0 + ($slot + 0.5) * $lane_height - $height / 2}]
        }
        incr slot
    }
    list $insts $heights $wanted
}

# Gap between the macros of a column, negative where they do not fit. A full
# column may close up to abutment, since all pins are on the west edge; each
# macro may lose up to one row to the row grid.
proc column_gap {heights core_height} {
    global macro_halo_y row_height
    set spare [expr {$core_height - [tcl::mathop::+ {*}$heights] - [llength $heights] * $row_height}]
    if {[llength $heights] < 2} {
        return [expr {$spare < 0 ? -1 : 2 * $macro_halo_y}]
    }
    if {$spare < 0} {
        return -1
    }
    expr {min(2 * $macro_halo_y, floor($spare / ([llength $heights] - 1) / $row_height) * $row_height)}
}

# ==============================================================================
# Channels
# ==============================================================================

# Width of the channel on the pin side of a column: the pin-side keep-out of
# the column, the back keep-out of its western neighbour, and a
# strip that holds the hold buffers of the column's inputs along the core.
proc channel_width {insts core_height} {
    global macro_halo_x macro_halo_pin hold_buffers_per_input hold_buffer_cell channel_density site_width
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set inputs 0
    foreach inst $insts {
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                incr inputs
            }
        }
    }
    set buffer [[ord::get_db] findMaster $hold_buffer_cell]
    set buffer_area [expr {[$buffer getWidth] * [$buffer getHeight] / double($dbu * $dbu)}]
    set strip [expr {$inputs * $hold_buffers_per_input * $buffer_area / ($core_height * $channel_density)}]
    set width [expr {$macro_halo_pin + $macro_halo_x + $strip}]
    return [expr {ceil($width / $site_width - 1e-6) * $site_width}]
}

# ==============================================================================
# Column legalisation
# ==============================================================================

# Places boxes of given heights as near their wanted bottoms as they can go,
# in order, at least gap apart, inside [low, high] and on the row grid.
proc stack_in_column {wanted heights gap low high} {
    global row_height
    set count [llength $wanted]
    set bottoms {}
    set floor $low
    for {set i 0} {$i < $count} {incr i} {
        set bottom [expr {max([lindex $wanted $i], $floor)}]
        set bottom [expr {$low + ceil(($bottom - $low) / $row_height - 1e-6) * $row_height}]
        lappend bottoms $bottom
        set floor [expr {$bottom + [lindex $heights $i] + $gap}]
    }
    set ceiling $high
    for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
        set bottom [expr {min([lindex $bottoms $i], $ceiling - [lindex $heights $i])}]
        set bottom [expr {$low + floor(($bottom - $low) / $row_height + 1e-6) * $row_height}]
        lset bottoms $i $bottom
        set ceiling [expr {$bottom - $gap}]
    }
    set top $low
    foreach bottom $bottoms height $heights {
        if {$bottom < $top - 1e-6 || $bottom + $height > $high + 1e-6} {
            error "column of [join $heights +] um with $gap um gaps does not fit between $low and $high"
        }
        set top [expr {$bottom + $height + $gap}]
    }
    return $bottoms
}

proc place_fixed {inst x y} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}
