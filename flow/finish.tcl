# ==============================================================================
# finish.tcl : fill, final database, netlist and parasitics
# ==============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl

read_stage 5_1_eco {slow fast}
set_wire_values

# ==============================================================================
# Fill
# ==============================================================================

# Every row is filled, so that each n-well piece joins a tap; the taps stay.
filler_placement $filler_cells
global_connect
check_placement

# ==============================================================================
# Checks and results
# ==============================================================================

check_macros
check_supply_pins
detailed_route -check_only -output_drc $reports_dir/final_drc.rpt
set markers [route_markers $reports_dir/final_drc.rpt]
puts "finish: $markers router markers after fill"
if {$markers} {
    error "the filled layout has $markers router markers, see $reports_dir/final_drc.rpt"
}
set antennas [check_antennas -report_file $reports_dir/final_antennas.rpt]
puts "finish: $antennas nets break the antenna rules"

save_stage 6_final
extract_routed $results_dir/6_final.spef
