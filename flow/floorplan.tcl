# ==============================================================================
# floorplan.tcl : outline, macros, pins, scan flops, taps and grid
# ==============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
source $flow_dir/macros.tcl
source $flow_dir/pins.tcl
source $flow_dir/scan.tcl

# ==============================================================================
# Netlist and constraints
# ==============================================================================

read_kit
read_verilog $::env(SYNTH_NETLIST)
link_design cfw
set_dont_use $dont_use_cells
read_constraints $::env(SDC_FILE)
set_wire_values

# ==============================================================================
# Outline
# ==============================================================================

# The core is sized from the synthesized cell area and the macros for the
# starting utilization, at twice its width in height, and its width is rounded
# down to whole rows, so that the starting utilization is never under the
# target and the die never larger than the cells need.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cell_count
    }
}
set core_area   [expr {($cell_area + $macro_area) / $target_utilization}]
set core_width  [expr {floor(sqrt($core_area / $aspect_ratio) / $row_height) * $row_height}]
set core_height [expr {$aspect_ratio * $core_width}]

# A level that must keep an earlier level's outline gives its core width in
# rows, and its cells must then fit that core.
if {[info exists core_rows]} {
    set core_width  [expr {$core_rows * $row_height}]
    set core_height [expr {$aspect_ratio * $core_width}]
    puts [format "outline: core taken as given, %d rows, %.2f x %.2f um" $core_rows $core_width $core_height]
}

# A core that rounds to just under the height of the alternating table columns
# grows by whole rows until they fit, as long as the starting utilization stays
# within half a point of the target. The short arrangement would take a third
# wide column out of the west port and decoder bands.
set macros [macros_by_role]
set arrangement_name alternating
while {![table_columns_fit $macros $core_height]} {
    set wider [expr {$core_width + $row_height}]
    if {($cell_area + $macro_area) / ($wider * $aspect_ratio * $wider) < $target_utilization - 0.005} {
        set arrangement_name short
        break
    }
    set core_width  $wider
    set core_height [expr {$aspect_ratio * $core_width}]
    puts [format "outline: core widened to %.2f x %.2f um to hold the alternating table columns" \
        $core_width $core_height]
}
if {[info exists ::env(FLOORPLAN_ARRANGEMENT)]} {
    set arrangement_name $::env(FLOORPLAN_ARRANGEMENT)
}
set die_width   [expr {$core_width + 2 * $core_margin_x}]
set die_height  [expr {$core_height + 2 * $core_margin_y}]

initialize_floorplan -site $site_name \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin_x $core_margin_y \
        [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

set core_x0 $core_margin_x
set core_y0 $core_margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
puts [format "outline: %d cells of %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.2f%%" \
    $cell_count $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# ==============================================================================
# Macro field
# ==============================================================================

set lane_height [expr {$core_height / $slots}]

# East band for the five 513-bit ranks beside the east pins, then the columns
# from east to west, each with its pin channel on the west side.
set scan_flop [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R]
set scan_flop_area [expr {[$scan_flop getWidth] * [$scan_flop getHeight] / double($dbu * $dbu)}]
set east_band [expr {$east_band_ranks * $east_band_bits * $scan_flop_area / ($core_height * $east_band_density)}]
set x_cursor [expr {$core_x0 + floor(($core_width - $east_band) / $site_width) * $site_width}]

set arrangement $macro_columns
if {$arrangement_name eq "short"} {
    puts "columns: the alternating table columns do not fit the core height of $core_height um, the short arrangement is used"
    set arrangement $macro_columns_short
}
lappend arrangement {*}[tracker_column_roles $macros $tracker_columns]

set macro_channels {}
set macro_spans {}
set east_to_west [lreverse [lmap {column roles} $arrangement { list $column $roles }]]
foreach entry $east_to_west {
    lassign $entry column roles
    lassign [column_macros $macros $roles $lane_height $core_y0] insts heights wanted
    set width [tcl::mathfunc::max {*}[lmap inst $insts { expr {[[$inst getMaster] getWidth] / double($dbu)} }]]
    set x [expr {$core_x0 + floor(($x_cursor - $width - $core_x0) / $site_width + 1e-6) * $site_width}]
    set gap [column_gap $heights $core_height]
    if {$gap < 0} {
        error "column $column needs [tcl::mathop::+ {*}$heights] um of the core's $core_height um"
    }
    set bottoms [stack_in_column $wanted $heights $gap $core_y0 $core_y1 [column_grid $insts]]
    foreach inst $insts bottom $bottoms {
        place_fixed $inst $x $bottom
    }
    set channel [channel_width $insts $core_height]
    set x_cursor [expr {$x - $channel}]
    lappend macro_channels [list $x_cursor $x]
    lappend macro_spans [list $x [expr {$x + $width}]]
    puts [format "column %-12s x %.3f to %.3f, channel %.3f um, %s" $column $x [expr {$x + $width}] $channel \
        [join [lmap inst $insts bottom $bottoms { format "%s at y %.2f" [$inst getName] $bottom }] {, }]]
}
set field_west $x_cursor

# Log macro at the north end of the decoder band, pins to the west.
set log [dict get $macros log 0]
set log_width [expr {[[$log getMaster] getWidth] / double($dbu)}]
set log_height [expr {[[$log getMaster] getHeight] / double($dbu)}]
set log_x [expr {$core_x0 + round((($field_west - $core_x0) - $log_width) / 2 / $site_width) * $site_width}]
lassign [column_grid [list $log]] grid_origin grid_step
set log_y [expr {$grid_origin + floor(($core_y1 - $log_height - $grid_origin) / $grid_step) * $grid_step}]
place_fixed $log $log_x $log_y

check_macros

# ==============================================================================
# Pins
# ==============================================================================

set west [place_edge_pins west [west_pin_order] $core_y0 $core_y1]
place_edge_pins east [east_pin_order] $core_y0 $core_y1

set north_names [north_pin_order]
set north_span [expr {0.5 * [llength $north_names]}]
set north_start [expr {max($core_x0, $log_x + $log_width / 2 - $north_span / 2)}]
place_edge_pins north $north_names $north_start [expr {$north_start + $north_span}]

set groups [south_pin_groups]
set group_pitch [expr {$core_width / [llength $groups]}]
set index 0
foreach group $groups {
    set centre [expr {$core_x0 + ($index + 0.5) * $group_pitch}]
    set span [expr {0.5 * [llength $group]}]
    place_edge_pins south $group [expr {$centre - $span / 2}] [expr {$centre + $span / 2}]
    incr index
}

set order_file [open $results_dir/west_pin_order.txt w]
puts $order_file "# Written by flow/floorplan.tcl: west edge pins of cfw from south to north"
puts $order_file "# (position, port, y of the pin centre in um, on M4)"
set position 0
foreach entry $west {
    lassign $entry name y
    puts $order_file [format "%4d  %-20s %9.3f" $position $name $y]
    incr position
}
close $order_file

# ==============================================================================
# Scan flops
# ==============================================================================

swap_scan_flops

# ==============================================================================
# Taps and channels
# ==============================================================================

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Pin sides keep their wider strip free of cells. The blockage stops at the
# end caps, which tapcell puts at the ends of the cut rows.
set end_cap [[[ord::get_db] findMaster $tap_cell] getWidth]
foreach inst [block_instances] {
    set box [$inst getBBox]
    odb::dbBlockage_create [ord::get_db_block] \
        [expr {[$box xMin] - round($macro_halo_pin * $dbu)}] [expr {[$box yMin] - round($macro_halo_y * $dbu)}] \
        [expr {[$box xMin] - round($macro_halo_x * $dbu) - $end_cap}] [expr {[$box yMax] + round($macro_halo_y * $dbu)}]
}

# The supply stripes of the macros start 24 nm behind the ends of their M4
# pins, so a via dropped onto a pin breaks the end-of-line rules there. M5 is
# kept clear over each pin column, which leaves the router the M4 way in from
# the pin side.
set above_pins [[ord::get_db_tech] findLayer $macro_pin_cover_layer]
foreach inst [block_instances] {
    set box [$inst getBBox]
    set edge [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
    odb::dbObstruction_create [ord::get_db_block] $above_pins \
        [expr {$edge - round($macro_pin_cover * $dbu)}] [$box yMin] \
        [expr {$edge + round($macro_pin_cover * $dbu)}] [$box yMax]
}

# Channels take only the buffers that later steps put beside the macro pins.
foreach channel $macro_channels {
    lassign $channel left right
    set blockage [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($left * $dbu)}] [expr {round($core_y0 * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($core_y1 * $dbu)}]]
    $blockage setSoft
}

# ==============================================================================
# Power grid
# ==============================================================================

source $flow_dir/pdn.tcl
check_supply_pins
run_level_steps floorplan

# ==============================================================================
# Record
# ==============================================================================

set lefs [list $tech_lef {*}$cell_lefs {*}[lmap macro $macro_masters { format %s/lef/%s.lef $platform_dir $macro }]]
set record [open $results_dir/floorplan.json w]
puts $record "\{"
foreach name {cell_count cell_area macro_area target_utilization aspect_ratio core_width core_height
              core_x0 core_y0 core_x1 core_y1 die_width die_height lane_height slots macro_halo_x
              macro_halo_y macro_halo_pin macro_gap_min east_band field_west west_bands_min_width scan_chains row_height} {
    puts $record "  \"$name\": [set $name],"
}
foreach name {arrangement_name min_signal_layer max_signal_layer} {
    puts $record "  \"$name\": \"[set $name]\","
}
puts $record "  \"lefs\": \[[join [lmap lef $lefs { format {"%s"} $lef }] {, }]\]"
puts $record "\}"
close $record

save_stage 1_floorplan
