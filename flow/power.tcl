# ==============================================================================
# power.tcl : power of a stage at the workload, by instance
# ==============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl

set stage  $::env(STAGE)
set vcd    $::env(POWER_VCD)
set scope  $::env(POWER_SCOPE)
set label  [expr {[info exists ::env(POWER_LABEL)] ? $::env(POWER_LABEL) : $stage}]
set prefix $reports_dir/${label}_power

# ==============================================================================
# Libraries and layout
# ==============================================================================

# Power is taken at the typical corner of every flavour. The macro views are
# read after the cells, whose units they must not set, and have no power
# groups, so a macro row holds only the switching of its pins.
define_corners typical
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_{LVT,RVT,SLVT}_TT_nldm_*.lib*]] {
    read_liberty -corner typical $lib
}
foreach lib [lsort [glob $::env(MACRO_VIEWS)/*.lib]] {
    read_liberty -corner typical $lib
}
read_db $results_dir/$stage.odb
set_wire_values
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

# ==============================================================================
# Parasitics and constraints
# ==============================================================================

switch $stage {
    2_place - 3_cts {
        estimate_parasitics -placement
    }
    4_groute {
        read_guides $results_dir/4_groute.guide
        estimate_parasitics -global_routing
    }
    6_final {
        read_spef -corner typical $results_dir/6_final.spef
    }
    default {
        error "no parasitics known for stage $stage"
    }
}
if {$stage ne "2_place"} {
    set ::clock_tree_built 1
}
read_constraints $::env(SDC_FILE)

# ==============================================================================
# Activity
# ==============================================================================

# A pin takes its own signal in the dump first and that of its net otherwise.
read_vcd -scope $scope -nets $vcd

# Pins left to the default activity would report a low power that no run
# made, so the stage stops unless nearly every pin took its activity from
# the dump.
set min_annotated_pct 95.0
report_activity_annotation > ${prefix}_annotation.rpt
set pins [dict create]
set channel [open ${prefix}_annotation.rpt]
foreach line [split [read $channel] "\n"] {
    if {[string trim $line] eq ""} continue
    if {![regexp {^\s*(\S+)\s+(\d+)\s*$} $line -> source count]} {
        close $channel
        error "power annotation: unparsed line '$line' in ${prefix}_annotation.rpt"
    }
    dict incr pins $source $count
}
close $channel
set pin_count [tcl::mathop::+ 0 {*}[dict values $pins]]
if {![dict exists $pins vcd] || $pin_count == 0} {
    error "power annotation: the dump $vcd annotated no pin under $scope"
}
set annotated_pct [expr {100.0 * [dict get $pins vcd] / $pin_count}]
if {$annotated_pct < $min_annotated_pct} {
    error [format "power annotation: %.1f%% of %d pins from the dump, under %.0f%%" \
        $annotated_pct $pin_count $min_annotated_pct]
}
puts [format "power annotation: %.2f%% of %d pins from the dump" $annotated_pct $pin_count]

# ==============================================================================
# Instances
# ==============================================================================

# Columns and units as the sign-off power table, one row an instance in
# name order, so that the two can be compared row by row.
# A net driven by a port belongs to no instance, so its switching is in no
# row. Before the clock tree that leaves out the clk_core net to the flops.
set rows {}
foreach cell [get_cells *] {
    lassign [sta::instance_power $cell typical] internal switching leakage total
    lappend rows [list [string map {\\ {}} [get_full_name $cell]] [get_property $cell ref_name] \
        [expr {double($internal)}] [expr {double($switching)}] [expr {double($leakage)}] [expr {double($total)}]]
}
set table [open ${prefix}_instances.tsv w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
foreach row [lsort -index 0 $rows] {
    puts $table [join $row \t]
}
close $table
puts "power table: [llength $rows] instances"

# ==============================================================================
# Summary
# ==============================================================================

report_power -scene typical -digits 4 > ${prefix}_summary.rpt
set summary [open ${prefix}_summary.rpt a]
puts $summary ""
puts $summary [format "%-24s %s" stage $stage]
puts $summary [format "%-24s %s" dump $vcd]
puts $summary [format "%-24s %s" scope $scope]
dict for {source count} $pins {
    puts $summary [format "%-24s %d" pins_$source $count]
}
puts $summary [format "%-24s %.2f" annotated_pct $annotated_pct]
close $summary
