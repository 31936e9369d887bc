# ==============================================================================
# cts.tcl : clock trees and timing repair behind them
# ==============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
source $flow_dir/scan.tcl

read_stage 2_place {slow fast}
read_constraints $::env(SDC_FILE)
set_wire_values
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
estimate_parasitics -placement

set block [ord::get_db_block]

# ==============================================================================
# Macro clock pins off the tree
# ==============================================================================

# A tree builder puts the macros on a tree of their own, whose arrival then
# differs from the registers' by a hundred ps or more. Their clock pins are
# disconnected here and hung on the register tree once it stands.
set detached {}
foreach inst [block_instances] {
    foreach pin $macro_clock_pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend detached $iterm [$iterm getNet]
        $iterm disconnect
    }
}
puts "macro clocks: [expr {[llength $detached] / 2}] macro clock pins taken off the clock nets"

# ==============================================================================
# Clock trees
# ==============================================================================

set cts_options [list -buf_list $clock_buffers -root_buf $clock_root_buffer \
    -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_span]
run_hook cts_options
clock_tree_synthesis {*}$cts_options

# ==============================================================================
# Macro clock pins on the register tree
# ==============================================================================

# Leaf nets of a clock: those reached from its root through buffers alone
# that drive scan flops, with the buffer that drives each one.
proc leaf_buffers {root} {
    set leaves {}
    set frontier [list $root]
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            set registers 0
            set driver ""
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master_name [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
                    set driver $inst
                } elseif {[string match SDF* $master_name]} {
                    incr registers
                } elseif {[string match BUF* $master_name]} {
                    lappend next [[$inst findITerm Y] getNet]
                }
            }
            if {$registers && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
                lappend leaves $driver
            }
        }
        set frontier $next
    }
    return $leaves
}

# A macro clock pin has the load of forty flops, so each one gets a buffer
# of its own beside it. The buffer is fed from the net above the nearest leaf
# buffer, which puts the macro near the arrival of that leaf's registers.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set leaves_of [dict create]
set index 0
foreach {iterm root} $detached {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set root_name [$root getName]
    if {![dict exists $leaves_of $root_name]} {
        set leaves [leaf_buffers $root]
        if {![llength $leaves]} {
            error "clock net $root_name has no buffered leaf to feed the macro clocks"
        }
        dict set leaves_of $root_name $leaves
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    foreach leaf [dict get $leaves_of $root_name] {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set feed [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
    set net [odb::dbNet_create $block macro_clock_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$x - round(3 * $macro_halo_pin * $dbu)}] [expr {$y - $y % round($row_height * $dbu)}]
    $buffer setPlacementStatus PLACED
    $iterm connect $net
    puts [format "macro clocks: %s on %s, fed from %s, %.1f um from the leaf buffer %s" $name [$buffer getName] \
        [$feed getName] [expr {$best_distance / double($dbu)}] [$best getName]]
    incr index
}
detailed_placement
run_level_steps clock_tree

# ==============================================================================
# Scan chains by clock leaf
# ==============================================================================

# Neighbours on a chain that hang on different leaves see the skew and the
# derates of their whole clock paths, which took a hold buffer on most shift
# paths. The chains are stitched again with the flops of each leaf together.
stitch_scan_chains $reports_dir/scan_chains.rpt 1

# ==============================================================================
# Constraints behind the tree
# ==============================================================================

# The port budgets count from the mean arrival at the registers, which the
# constraints read again now that the tree stands.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# ==============================================================================
# Repair
# ==============================================================================

unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $setup_margin

# Hold is repaired with scan_en free, so that the shift paths into the scan
# inputs get their buffers as well as the functional ones.
run_level_steps hold
unset_case_analysis [get_ports $scan_enable_port]
unset_dont_use $hold_delay_cells
set hold_options [list -hold_margin $hold_margin]
run_hook hold_options
repair_timing -hold {*}$hold_options
set_dont_use $hold_delay_cells
set_case_analysis 0 [get_ports $scan_enable_port]

detailed_placement
check_placement
global_connect

# ==============================================================================
# Checks and results
# ==============================================================================

estimate_parasitics -placement
check_constraints cts_check.rpt
check_macros
check_supply_pins

save_stage 3_cts
