# ==============================================================================
# pins.tcl : pin orders and pin placement by edge
# ==============================================================================

proc bits {name first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

# Each slot's inbound and outbound bits alternate in that slot's quarter of the
# edge, slot 0 at the south. The valid and ready pins, which every slot reads,
# sit at the middle of the edge.
proc beat_edge_order {first_prefix second_prefix middle} {
    global slots
    set order {}
    set slot_bits [expr {512 / $slots}]
    for {set slot 0} {$slot < $slots} {incr slot} {
        if {$slot == $slots / 2} {
            lappend order {*}$middle
        }
        for {set bit 0} {$bit < $slot_bits} {incr bit} {
            set index [expr {$slot * $slot_bits + $bit}]
            lappend order "${first_prefix}_data\[$index\]" "${second_prefix}_data\[$index\]"
        }
    }
    return $order
}

proc west_pin_order {} {
    beat_edge_order fdi_rx fdi_tx {fdi_rx_valid fdi_rx_ready fdi_tx_valid}
}

proc east_pin_order {} {
    beat_edge_order fab_tx fab_rx {fab_tx_valid fab_rx_valid fab_rx_credit}
}

proc north_pin_order {} {
    list reg_req reg_write {*}[bits reg_addr 0 15] {*}[bits reg_wdata 0 15] \
        rst_reg_n clk_reg \
        {*}[bits reg_wdata 16 31] reg_ack reg_irq {*}[bits reg_rdata 0 31]
}

# Scan pairs are spread along the south edge with the chain on clk_reg at the
# west end; the clock, reset and test controls are at the middle.
proc south_pin_groups {} {
    global scan_chains scan_port_in scan_port_out
    set groups {}
    set register_chain [expr {$scan_chains - 1}]
    lappend groups [list "$scan_port_in\[$register_chain\]" "$scan_port_out\[$register_chain\]"]
    for {set chain 0} {$chain < $register_chain} {incr chain} {
        if {$chain == $register_chain / 2} {
            lappend groups {test_mode rst_core_n clk_core scan_en}
        }
        lappend groups [list "$scan_port_in\[$chain\]" "$scan_port_out\[$chain\]"]
    }
    return $groups
}

# ==============================================================================
# Placement on an edge
# ==============================================================================

proc track_positions {layer axis} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    if {$axis eq "x"} {
        set positions [$grid getGridX]
    } else {
        set positions [$grid getGridY]
    }
    lmap position $positions { expr {$position / double($dbu)} }
}

proc nearest_free_track {tracks wanted used_name} {
    upvar $used_name used
    set best ""
    foreach track $tracks {
        if {[info exists used($track)]} continue
        if {$best eq "" || abs($track - $wanted) < abs($best - $wanted)} {
            set best $track
        }
        if {$track > $wanted && $best ne "" && abs($track - $wanted) > abs($best - $wanted)} break
    }
    if {$best eq ""} {
        error "no free track left near $wanted"
    }
    set used($best) 1
    return $best
}

# Places the pins in order along one edge, evenly over [start, end] of the
# core, each on the nearest free track of its layer.
proc place_edge_pins {edge names start end} {
    global pin_layer_vertical_edge pin_layer_horizontal_edge pin_depth
    set die [[ord::get_db_block] getDieArea]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set die_width [expr {[$die xMax] / double($dbu)}]
    set die_height [expr {[$die yMax] / double($dbu)}]
    if {$edge in {west east}} {
        set layer $pin_layer_vertical_edge
        set tracks [track_positions $layer y]
    } else {
        set layer $pin_layer_horizontal_edge
        set tracks [track_positions $layer x]
    }
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double($dbu)}]
    set pitch [expr {($end - $start) / [llength $names]}]
    array set used {}
    set placed {}
    set index 0
    foreach name $names {
        set wanted [expr {$start + ($index + 0.5) * $pitch}]
        set along [nearest_free_track $tracks $wanted used]
        switch $edge {
            west  { set location [list [expr {$pin_depth / 2}] $along]; set size [list $pin_depth $width] }
            east  { set location [list [expr {$die_width - $pin_depth / 2}] $along]; set size [list $pin_depth $width] }
            south { set location [list $along [expr {$pin_depth / 2}]]; set size [list $width $pin_depth] }
            north { set location [list $along [expr {$die_height - $pin_depth / 2}]]; set size [list $width $pin_depth] }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        lappend placed [list $name $along]
        incr index
    }
    return $placed
}
