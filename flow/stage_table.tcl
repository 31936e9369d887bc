# ==============================================================================
# stage_table.tcl : every failing setup endpoint of a routed layout, for the
# table of failing endpoints by pipeline rank
# ==============================================================================

# Times a routed stage with its parasitics at the slow corner under the
# constraints that SDC_FILE names (the speed grade's, for release 1.3's
# layout), and writes one line per endpoint whose setup slack is below zero,
# or below STAGE_TABLE_BELOW where that is given:
# slack, the cells on its worst path (start register excluded), startpoint,
# endpoint and the endpoint's cell. flow/stage_table.py sorts them by rank.

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl

set stage $::env(STAGE)
set out_file $::env(STAGE_TABLE_OUT)

read_stage $stage slow
set_wire_values
read_spef -corner slow $results_dir/$stage.spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

set out [open $out_file w]
puts $out "# generated-by: flow/stage_table.tcl from $results_dir/$stage.odb and $::env(SDC_FILE)"
puts $out [format "# %s" "slack_ps cells startpoint endpoint endpoint_cell"]
set count 0
# Endpoints up to this slack are listed, so that a passing layout still gives
# each rank's worst path.
set listed_below [expr {[info exists ::env(STAGE_TABLE_BELOW)] ? $::env(STAGE_TABLE_BELOW) : 0}]
foreach path_end [find_timing_paths -path_delay max -scene slow -group_path_count 1000000 \
                      -endpoint_path_count 1 -slack_max $listed_below] {
    set path [$path_end path]
    set cells {}
    foreach pin [$path pins] {
        set inst [get_name [$pin instance]]
        if {[lsearch -exact $cells $inst] < 0} {
            lappend cells $inst
        }
    }
    set end_pin [$path_end endpoint]
    set end_cell [expr {[$end_pin instance] eq "NULL" ? "port" : [get_property [$end_pin instance] ref_name]}]
    # The start register and the end register or port are not logic.
    set depth [expr {[llength $cells] - 2}]
    if {$depth < 0} {
        set depth 0
    }
    puts $out [format "%.1f %d %s %s %s" [sta::time_sta_ui [$path_end slack]] $depth \
        [get_full_name [$path_end startpoint]] [get_full_name $end_pin] $end_cell]
    incr count
}
close $out
puts [format "stage table: %d endpoints listed, %d failing by the timer, worst %.1f ps" $count \
    [sta::endpoint_violation_count max] [worst_slack -max -scene slow]]
