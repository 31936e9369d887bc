# ==============================================================================
# repair.tcl : timing repair on the routed layout and its parasitics
# ==============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl

read_stage 5_route {slow fast}
set_wire_values
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/5_route.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# Worst slacks, with the shift paths in the hold figures.
unset_case_analysis [get_ports $scan_enable_port]
set setup [worst_slack -max -scene slow]
set hold_slow [worst_slack -min -scene slow]
set hold_fast [worst_slack -min -scene fast]
set_case_analysis 0 [get_ports $scan_enable_port]
puts [format "eco: before setup %7.1f ps, hold %7.1f ps at slow and %7.1f ps at fast" $setup $hold_slow $hold_fast]
set repair [expr {$setup < $eco_setup_margin || min($hold_slow, $hold_fast) < $eco_hold_margin}]
if {!$repair} {
    puts "eco: timing is met with its margins, only slew and load are repaired"
}

# ==============================================================================
# Layout before the edits
# ==============================================================================

# Every cell is locked, so that the legaliser moves only the cells that the
# repair adds or resizes. The pins of each net are kept to find the nets
# that the repair changed.
set block [ord::get_db_block]
set placed {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend placed $inst
        $inst setPlacementStatus LOCKED
    }
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# ==============================================================================
# Repair
# ==============================================================================

# Sign-off reads slew on its own extraction, so the limits are repaired on
# every pass, timing only where it misses. A level may hold the routed
# layout's slew to a wider margin than the earlier stages.
if {![info exists eco_slew_margin]} {
    set eco_slew_margin $slew_margin
}
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $eco_slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports $scan_enable_port]
run_level_steps routed_hold
if {$repair} {
    repair_timing -setup -setup_margin $eco_setup_margin

    unset_case_analysis [get_ports $scan_enable_port]
    unset_dont_use $hold_delay_cells
    set eco_hold_options [list -hold_margin $eco_hold_margin]
    run_hook eco_hold_options
    repair_timing -hold {*}$eco_hold_options
    set_dont_use $hold_delay_cells
    set_case_analysis 0 [get_ports $scan_enable_port]
}

detailed_placement
foreach inst $placed {
    if {![catch {$inst getName}]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement
global_connect

# ==============================================================================
# Changed nets
# ==============================================================================

# A net is routed again when its pins changed or a cell on it was resized or
# moved; its old wires go first.
set changed {}
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {[dict exists $cells_before [$inst getName]] && [dict get $cells_before [$inst getName]] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set changed $name $net
    }
}
puts "eco: [dict size $changed] nets changed"

# ==============================================================================
# Routing of the changed nets
# ==============================================================================

if {[dict size $changed]} {
    foreach net [dict values $changed] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -congestion_iterations 100 -congestion_report_file $reports_dir/eco_congestion.rpt

    set drc_report $reports_dir/eco_drc.rpt
    set route_options [list -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
        -output_drc $drc_report -verbose 1]
    set markers 1
    for {set pass 1} {$markers > 0 && $pass <= 3} {incr pass} {
        detailed_route {*}$route_options
        set markers [route_markers $drc_report]
        puts "eco: $markers markers after routing pass $pass"
    }
    if {$markers} {
        error "the routing of the repaired nets did not close: $markers markers in $drc_report"
    }
}

# ==============================================================================
# Results
# ==============================================================================

check_macros
check_supply_pins
save_stage 5_1_eco
