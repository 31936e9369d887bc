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

# Tracker columns with their roles in slot order. Slot s gives the first
# column ceil(B/2) of its B banks when s is even and floor(B/2) when s is odd,
# and the second column the rest.
proc tracker_column_roles {macros columns} {
    global slots
    if {[llength $columns] != 2} {
        error "the tracker banks need exactly two columns, not [llength $columns]"
    }
    set banks [expr {[dict size [dict get $macros tracker]] / $slots}]
    set first {}
    set second {}
    for {set slot 0} {$slot < $slots} {incr slot} {
        set split [expr {$slot % 2 == 0 ? ($banks + 1) / 2 : $banks / 2}]
        set roles {}
        for {set bank 0} {$bank < $banks} {incr bank} {
            lappend roles tracker:$bank
        }
        lappend first [lrange $roles 0 $split-1]
        lappend second [lrange $roles $split end]
    }
    list [lindex $columns 0] $first [lindex $columns 1] $second
}

# The instances of a column, bottom to top, with their heights and the bottoms
# that centre each slot's group of macros on its lane. A slot entry is a list
# of roles; "-" or an empty entry leaves the slot out.
proc column_macros {macros roles lane_height core_y0} {
    global macro_halo_y
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set insts {}
    set heights {}
    set wanted {}
    set slot 0
    foreach entry $roles {
        set group {}
        foreach role $entry {
            if {$role eq "-"} continue
            lassign [split $role :] role bank
            set key [expr {$bank eq "" ? $slot : "$slot:$bank"}]
            if {![dict exists $macros $role $key]} {
                error "no $role macro for slot $key"
            }
            lappend group [dict get $macros $role $key]
        }
        set group_heights [lmap inst $group { expr {[[$inst getMaster] getHeight] / double($dbu)} }]
        if {[llength $group]} {
            set span [expr {[tcl::mathop::+ {*}$group_heights] + 2 * $macro_halo_y * ([llength $group] - 1)}]
            set bottom [expr {$core_y0 + ($slot + 0.5) * $lane_height - $span / 2}]
            foreach inst $group height $group_heights {
                lappend insts $inst
                lappend heights $height
                lappend wanted $bottom
                set bottom [expr {$bottom + $height + 2 * $macro_halo_y}]
            }
        }
        incr slot
    }
    list $insts $heights $wanted
}

# Gap between the macros of a column, negative where they do not fit. The
# spare height is shared out up to macro_gap_max, because a gap of two
# keep-outs alone drew more horizontal routes than it could carry. A full
# column may close up to its keep-outs, since all pins are on the west edge;
# each macro may lose up to one row to the row grid.
proc column_gap {heights core_height} {
    global macro_halo_y row_height macro_gap_max macro_gap_min
    set total [tcl::mathop::+ {*}$heights]
    set count [llength $heights]
    set spare [expr {$core_height - $total - $count * $row_height}]
    if {$count < 2} {
        return [expr {$spare < 0 ? -1 : 2 * $macro_halo_y}]
    }
    set shared [expr {floor($spare / ($count - 1) / $row_height) * $row_height}]
    if {$spare >= 0 && $shared >= $macro_gap_min} {
        return [expr {min(max(2 * $macro_halo_y, $macro_gap_max), $shared)}]
    }

    # A column too tight for a row between its macros keeps them the
    # minimum gap apart, with one more gap of room for the pin grid.
    if {$core_height - $total - $count * $macro_gap_min < 0} {
        return -1
    }
    return $macro_gap_min
}

# Whether every alternating table column fits a core of the given height
proc table_columns_fit {macros core_height} {
    global macro_columns slots
    foreach {column roles} $macro_columns {
        lassign [column_macros $macros $roles [expr {$core_height / $slots}] 0] insts heights wanted
        if {[column_gap $heights $core_height] < 0} {
            return 0
        }
    }
    return 1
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
# in order, at least gap apart, inside [low, high] and on the grid
# {origin step} that puts the pins on their tracks.
proc stack_in_column {wanted heights gap low high grid} {
    lassign $grid origin step
    set count [llength $wanted]
    set bottoms {}
    set floor $low
    for {set i 0} {$i < $count} {incr i} {
        set bottom [expr {max([lindex $wanted $i], $floor)}]
        set bottom [expr {$origin + ceil(($bottom - $origin) / $step - 1e-6) * $step}]
        lappend bottoms $bottom
        set floor [expr {$bottom + [lindex $heights $i] + $gap}]
    }
    set ceiling $high
    for {set i [expr {$count - 1}]} {$i >= 0} {incr i -1} {
        set bottom [expr {min([lindex $bottoms $i], $ceiling - [lindex $heights $i])}]
        set bottom [expr {$origin + floor(($bottom - $origin) / $step + 1e-6) * $step}]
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

# The pin grid of the column's masters in um; all must share it.
proc column_grid {insts} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set grids [lsort -unique [lmap inst $insts { macro_track_grid [$inst getMaster] }]]
    if {[llength $grids] != 1} {
        error "the macros [lmap inst $insts { $inst getName }] need different pin grids: $grids"
    }
    lmap value [lindex $grids 0] { expr {$value / double($dbu)} }
}

proc place_fixed {inst x y} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    $inst setOrient R0
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}
