# ==============================================================================
# extract.tcl : parasitics of a routed stage
# ==============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl

set stage $::env(STAGE)
read_stage $stage
set_wire_values
extract_routed $results_dir/$stage.spef
