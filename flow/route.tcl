# ==============================================================================
# route.tcl : detailed route and antenna check
# ==============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl

read_stage 4_groute {slow fast}
set_wire_values
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer
read_guides $results_dir/4_groute.guide
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# ==============================================================================
# Detailed route
# ==============================================================================

# A route that ends with markers is taken up again from its wires, twice at
# most; markers left after that stop the stage.
set drc_report $reports_dir/route_drc.rpt
set route_options [list -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -output_drc $drc_report -verbose 1]
detailed_route {*}$route_options
set markers [route_markers $drc_report]
for {set pass 2} {$markers > 0 && $pass <= 3} {incr pass} {
    puts "route: $markers markers after pass [expr {$pass - 1}], routing again"
    detailed_route {*}$route_options
    set markers [route_markers $drc_report]
}
puts "route: $markers markers after detailed route"
if {$markers} {
    error "detailed route did not close: $markers markers in $drc_report"
}

# ==============================================================================
# Antennas
# ==============================================================================

set antennas [check_antennas -report_file $reports_dir/route_antennas.rpt]
puts "route: $antennas nets break the antenna rules"

# ==============================================================================
# Results
# ==============================================================================

check_macros
check_supply_pins
save_stage 5_route
