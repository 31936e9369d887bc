# ==============================================================================
# views.tcl : abstract and timing views of the final layout
# ==============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl

# Each corner's timing view is written in a session of its own, since a view
# written with several corners loaded takes the slow clock-to-output at the
# fast corner and hides hold misses at the die level.
set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
file mkdir $views_dir

read_stage 6_final $corner
set_wire_values
read_spef $results_dir/6_final.spef

# ==============================================================================
# Constraints
# ==============================================================================

# The port driver is left out of the view's constraints: with it, every input
# arc of the view carries the driver's delay, which the die adds again.
set source [open $::env(SDC_FILE)]
set text [read $source]
close $source
set views_sdc $views_dir/func_$corner.sdc
set copy [open $views_sdc w]
puts $copy "# Written by flow/views.tcl from $::env(SDC_FILE), less set_driving_cell"
foreach line [split $text \n] {
    if {![string match {set_driving_cell *} [string trim $line]]} {
        puts $copy $line
    }
}
close $copy

set ::clock_tree_built 1
read_constraints $views_sdc

# ==============================================================================
# Views
# ==============================================================================

write_timing_model -library_name cfw_$corner $views_dir/cfw_$corner.lib
puts "views: timing view of corner $corner written"

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/cfw.lef
    puts "views: abstract written"
}
