# ==============================================================================
# groute.tcl : global route and repair on the routed estimates
# ==============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl

read_stage 3_cts {slow fast}
set_wire_values
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# Any overflow stops the stage; the congestion report lists each one.
proc check_overflow {report} {
    if {[file exists $report]} {
        set channel [open $report]
        set count [regexp -all {violation type:} [read $channel]]
        close $channel
        if {$count} {
            error "global route overflows on $count gcell edges, see $report"
        }
    }
    puts "global route: no overflow"
}

# ==============================================================================
# First route
# ==============================================================================

file delete $reports_dir/groute_congestion.rpt $reports_dir/groute_congestion_repaired.rpt
global_route -congestion_iterations 100 -congestion_report_file $reports_dir/groute_congestion.rpt -verbose
check_overflow $reports_dir/groute_congestion.rpt
estimate_parasitics -global_routing

# ==============================================================================
# Repair
# ==============================================================================

global_route -start_incremental

unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $setup_margin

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
global_route -end_incremental -congestion_iterations 100 -congestion_report_file $reports_dir/groute_congestion_repaired.rpt
check_overflow $reports_dir/groute_congestion_repaired.rpt

# ==============================================================================
# Checks and results
# ==============================================================================

estimate_parasitics -global_routing
check_constraints groute_check.rpt
check_macros
check_supply_pins

write_guides $results_dir/4_groute.guide
save_stage 4_groute
