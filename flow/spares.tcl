# ==============================================================================
# spares.tcl : spare cell clusters at fixed sites
# ==============================================================================

# ==============================================================================
# Bands
# ==============================================================================

# The clusters stand in the west port, decoder and east bands and never in
# the channels of the macro field. They stand closer in the lane of the
# decoder band that holds the register block, beside the register pins, and
# a cluster goes into each gap between the tracker banks of a column, where
# the verdict's I4 registers sit. A region is {name x0 x1 y0 y1 reach}.
set dbu_spare [[ord::get_db_tech] getDbUnitsPerMicron]
set spare_bands [list \
    west_port [expr {$core_x0}] [expr {$core_x0 + $port_band_width}] \
    decoder   [expr {$core_x0 + $port_band_width}] [expr {$field_west}] \
    east      [expr {$core_x1 - $east_band}] [expr {$core_x1}]]

set register_y {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match ${spare_register_ports}* [$bterm getName]]} {
        lappend register_y [lindex [[$bterm getBBox] yMin] 0]
    }
}
if {![llength $register_y]} {
    error "spares: no $spare_register_ports* pins to find the register block by"
}
set register_y [expr {[tcl::mathop::+ {*}$register_y] / double([llength $register_y]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
set register_lane [expr {min($slots - 1, max(0, int(($register_y - $core_y0) / $lane_height)))}]
set lane_y0 [expr {$core_y0 + $register_lane * $lane_height}]
set lane_y1 [expr {$lane_y0 + $lane_height}]

set spare_regions [list \
    [list west_port {*}[lrange $spare_bands 1 2] $core_y0 $core_y1 $spare_reach]]
foreach {y0 y1} [list $core_y0 $lane_y0 $lane_y1 $core_y1] {
    if {$y1 - $y0 > $row_height} {
        lappend spare_regions [list decoder {*}[lrange $spare_bands 4 5] $y0 $y1 $spare_reach]
    }
}
lappend spare_regions [list register {*}[lrange $spare_bands 4 5] $lane_y0 $lane_y1 $spare_reach_register]
lappend spare_regions [list east {*}[lrange $spare_bands 7 8] $core_y0 $core_y1 $spare_reach]

# Gaps between the tracker banks stacked in each column, one cluster each
set tracker_macros {}
foreach inst [block_instances] {
    if {[string match [lindex [dict get $macro_roles tracker] 1] [$inst getName]]} {
        set box [$inst getBBox]
        dict lappend tracker_macros [$box xMin] [list [$box yMin] [$box yMax] [$box xMax]]
    }
}
set field_gaps 0
dict for {x boxes} $tracker_macros {
    set boxes [lsort -integer -index 0 $boxes]
    foreach lower [lrange $boxes 0 end-1] upper [lrange $boxes 1 end] {
        set gap_y0 [expr {[lindex $lower 1] / double($dbu_spare) + $macro_halo_y}]
        set gap_y1 [expr {[lindex $upper 0] / double($dbu_spare) - $macro_halo_y}]
        lappend spare_regions [list field [expr {$x / double($dbu_spare)}] [expr {[lindex $lower 2] / double($dbu_spare)}] \
            $gap_y0 $gap_y1 0]
        incr field_gaps
    }
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set site [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]

# A cluster takes two rows, so that it fits between the taps of the narrow
# east band. The cells are dealt in order, the first half by width to the
# lower row.
set spare_masters {}
set spare_width 0
foreach {master_name count} $spare_cluster_cells {
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "spare cell $master_name is not in the libraries"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
        lappend spare_masters $master
        incr spare_width [$master getWidth]
    }
}
set spare_halves {{} {}}
set spare_half_widths {0 0}
set dealt 0
foreach master $spare_masters {
    set half [expr {$dealt + [$master getWidth] / 2 > $spare_width / 2 ? 1 : 0}]
    lset spare_halves $half [concat [lindex $spare_halves $half] [list $master]]
    lset spare_half_widths $half [expr {[lindex $spare_half_widths $half] + [$master getWidth]}]
    incr dealt [$master getWidth]
}
set spare_run [tcl::mathfunc::max {*}$spare_half_widths]

# ==============================================================================
# Free sites
# ==============================================================================

# Occupied spans of each row: taps, end caps, macros with their halos and
# the hard blockages beside the macro pins. The channels' soft blockages
# count as occupied too, since no cluster may stand there.
set rows {}
set rows_at {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$row getName] [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] {}]
    dict lappend rows_at [$box yMin] [$row getName]
}
proc mark_span {y0 y1 x0 x1} {
    global rows rows_at row_step core_y0 dbu
    set first [expr {round($core_y0 * $dbu) + max(0, ($y0 - round($core_y0 * $dbu)) / $row_step - 1) * $row_step}]
    for {set row_y $first} {$row_y < $y1} {incr row_y $row_step} {
        if {$row_y + $row_step <= $y0 || ![dict exists $rows_at $row_y]} continue
        foreach name [dict get $rows_at $row_y] {
            lassign [dict get $rows $name] y row_x0 row_x1 orient spans
            if {$x1 <= $row_x0 || $x0 >= $row_x1} continue
            lappend spans [list $x0 $x1]
            dict set rows $name [list $y $row_x0 $row_x1 $orient $spans]
        }
    }
}
set halo_x [expr {round($macro_halo_pin * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        mark_span [expr {[$box yMin] - $halo_y}] [expr {[$box yMax] + $halo_y}] \
            [expr {[$box xMin] - $halo_x}] [expr {[$box xMax] + $halo_x}]
    } else {
        mark_span [$box yMin] [$box yMax] [$box xMin] [$box xMax]
    }
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    mark_span [$box yMin] [$box yMax] [$box xMin] [$box xMax]
}

# Start of the free run of the given width in a row that lies within x0 to
# x1 and nearest to x, or "" where there is none.
proc free_run {name width x x0 x1} {
    global rows site
    lassign [dict get $rows $name] row_y row_x0 row_x1 orient spans
    set gaps [list [list [expr {max($x0, $row_x0)}] [expr {min($x1, $row_x1)}]]]
    foreach span $spans {
        lassign $span s0 s1
        set next {}
        foreach gap $gaps {
            lassign $gap g0 g1
            if {$s1 <= $g0 || $s0 >= $g1} {
                lappend next $gap
                continue
            }
            if {$s0 > $g0} { lappend next [list $g0 $s0] }
            if {$s1 < $g1} { lappend next [list $s1 $g1] }
        }
        set gaps $next
    }
    set best ""
    foreach gap $gaps {
        lassign $gap g0 g1
        set first [expr {$row_x0 + (($g0 - $row_x0 + $site - 1) / $site) * $site}]
        set last [expr {$row_x0 + (($g1 - $width - $row_x0) / $site) * $site}]
        if {$last < $first} continue
        set start [expr {$row_x0 + ((min(max($x - $width / 2, $first), $last) - $row_x0) / $site) * $site}]
        if {$start < $first} { set start $first }
        if {$best eq "" || abs($start + $width / 2 - $x) < abs($best + $width / 2 - $x)} {
            set best $start
        }
    }
    return $best
}

# ==============================================================================
# Cluster sites
# ==============================================================================

# Each region is split into columns and rows so that the reach, less half a
# cluster in x and the margin, covers its width and height, in the number of
# columns that needs the fewest clusters. A field gap takes one cluster.
set targets {}
foreach region $spare_regions {
    lassign $region name x0 x1 y0 y1 reach
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    if {$name eq "field"} {
        lappend targets [list $name $x0 $x1 [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        continue
    }
    set half_cluster [expr {$spare_run / 2.0 / $dbu}]
    set best ""
    for {set columns 1} {$columns <= 4} {incr columns} {
        set across [expr {max(0.0, $width / $columns / 2.0 - $half_cluster)}]
        set along [expr {$reach - $spare_margin - $across}]
        if {$along <= 0} continue
        set rows_needed [expr {int(ceil($height / (2.0 * $along)))}]
        if {$best eq "" || $columns * $rows_needed < [lindex $best 0] * [lindex $best 1]} {
            set best [list $columns $rows_needed]
        }
    }
    lassign $best columns rows_needed
    for {set column 0} {$column < $columns} {incr column} {
        for {set row 0} {$row < $rows_needed} {incr row} {
            lappend targets [list $name $x0 $x1 \
                [expr {$x0 + ($column + 0.5) * $width / $columns}] \
                [expr {$y0 + ($row + 0.5) * $height / $rows_needed}]]
        }
    }
    puts [format "spares: %-9s x %.2f to %.2f, y %.2f to %.2f um, %d columns of %d clusters, reach %.1f um" \
        $name $x0 $x1 $y0 $y1 $columns $rows_needed $reach]
}
puts "spares: field     $field_gaps gaps between tracker banks, one cluster each"

# ==============================================================================
# Clusters
# ==============================================================================

proc spare_tie_value {master_name} {
    global spare_tied_high
    foreach pattern $spare_tied_high {
        if {[string match $pattern $master_name]} {
            return high
        }
    }
    return low
}

set clock_net [[$block findBTerm $spare_flop_clock] getNet]
set enable_net [$block findNet $scan_enable_port]
if {$clock_net eq "NULL" || $enable_net eq "NULL"} {
    error "spares: no $spare_flop_clock or $scan_enable_port net for the spare flops"
}

# Rows searched around a target, far enough to pass the log macro
set search [expr {round(60 * $dbu)}]
set clusters {}
set index 0
foreach target $targets {
    lassign $target band x0 x1 x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set x0 [expr {round($x0 * $dbu)}]
    set x1 [expr {round($x1 * $dbu)}]

    # Nearest pair of rows with a free run each, by Manhattan distance from
    # the target to the middle of the pair
    set found ""
    foreach name [dict keys $rows] {
        set row_y [lindex [dict get $rows $name] 0]
        if {abs($row_y + $row_step - $y) > $search || ![dict exists $rows_at [expr {$row_y + $row_step}]]} continue
        set low [free_run $name [lindex $spare_half_widths 0] $x $x0 $x1]
        if {$low eq ""} continue
        foreach upper_name [dict get $rows_at [expr {$row_y + $row_step}]] {
            set high [free_run $upper_name [lindex $spare_half_widths 1] $x $x0 $x1]
            if {$high eq ""} continue
            set distance [expr {abs($low + [lindex $spare_half_widths 0] / 2 - $x) \
                + abs($high + [lindex $spare_half_widths 1] / 2 - $x) + 2 * abs($row_y + $row_step - $y)}]
            if {$found eq "" || $distance < [lindex $found 0]} {
                set found [list $distance $name $low $upper_name $high]
            }
        }
    }
    if {$found eq ""} {
        error "spares: no free sites for a cluster in the $band band"
    }
    lassign $found distance low_row low_start high_row high_start
    set name [format spare_%02d $index]

    set tie_low [odb::dbNet_create $block ${name}_tie_low]
    set tie_high [odb::dbNet_create $block ${name}_tie_high]
    set counts {}
    set box_x0 [expr {min($low_start, $high_start)}]
    set box_x1 0
    foreach half {0 1} row_name [list $low_row $high_row] cursor [list $low_start $high_start] {
        lassign [dict get $rows $row_name] row_y row_x0 row_x1 orient
        set run_start $cursor
        foreach master [lindex $spare_halves $half] {
            set master_name [$master getName]
            set kind [string tolower [lindex [split $master_name _] 0]]
            dict incr counts $kind
            set inst [odb::dbInst_create $block $master ${name}_${kind}_[dict get $counts $kind]]
            $inst setOrient $orient
            $inst setLocation $cursor $row_y
            $inst setPlacementStatus FIRM
            incr cursor [$master getWidth]
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
                set pin [$mterm getName]
                set iterm [$inst findITerm $pin]
                if {[$mterm getIoType] eq "OUTPUT"} {
                    if {[string match TIEHI* $master_name]} {
                        $iterm connect $tie_high
                    } elseif {[string match TIELO* $master_name]} {
                        $iterm connect $tie_low
                    }
                    continue
                }
                if {[string match SDF* $master_name]} {
                    switch $pin {
                        CLK { $iterm connect $clock_net }
                        SE  { $iterm connect $enable_net }
                        D   { $iterm connect $tie_low }
                    }
                    continue
                }
                if {[spare_tie_value $master_name] eq "high"} {
                    $iterm connect $tie_high
                } else {
                    $iterm connect $tie_low
                }
            }
            if {![string match SDF* $master_name]} {
                $inst setDoNotTouch 1
            }
        }
        mark_span $row_y [expr {$row_y + $row_step}] $run_start $cursor
        set box_x1 [expr {max($box_x1, $cursor)}]
    }
    $tie_low setDoNotTouch 1
    $tie_high setDoNotTouch 1
    set row_y [lindex [dict get $rows $low_row] 0]
    lappend clusters [list $name $band $box_x0 $row_y $box_x1 [expr {$row_y + 2 * $row_step}]]
    incr index
}
global_connect

# ==============================================================================
# Record
# ==============================================================================

set record [open $results_dir/spares.json w]
puts $record "\{"
puts $record "  \"reach_um\": $spare_reach,"
puts $record "  \"reach_register_um\": $spare_reach_register,"
puts $record "  \"cells_per_cluster\": [tcl::mathop::+ {*}[dict values $spare_cluster_cells]],"
puts $record "  \"bands\": \[[join [lmap {band x0 x1} $spare_bands { format {{"name": "%s", "x0": %.3f, "x1": %.3f}} $band $x0 $x1 }] {, }]\],"
puts $record "  \"regions\": \[[join [lmap region $spare_regions { format {{"name": "%s", "box": [%.3f, %.3f, %.3f, %.3f]}} {*}[lrange $region 0 4] }] {, }]\],"
puts $record "  \"channels\": \[[join [lmap channel $macro_channels { format {[%.3f, %.3f]} {*}$channel }] {, }]\],"
puts $record "  \"clusters\": \["
puts $record [join [lmap cluster $clusters {
    lassign $cluster name band cx0 cy0 cx1 cy1
    format {    {"name": "%s", "band": "%s", "box": [%.3f, %.3f, %.3f, %.3f]}} $name $band \
        [expr {$cx0 / double($dbu)}] [expr {$cy0 / double($dbu)}] [expr {$cx1 / double($dbu)}] [expr {$cy1 / double($dbu)}]
}] ",\n"]
puts $record "  \]"
puts $record "\}"
close $record

set spare_cells [expr {[llength $clusters] * [tcl::mathop::+ {*}[dict values $spare_cluster_cells]]}]
puts [format "spares: %d clusters of %d cells, %d cells and %.1f um2 in all" [llength $clusters] \
    [tcl::mathop::+ {*}[dict values $spare_cluster_cells]] $spare_cells \
    [expr {[llength $clusters] * $spare_width * $row_step / double($dbu * $dbu)}]]
