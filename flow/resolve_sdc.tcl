# ==============================================================================
# resolve_sdc.tcl : mode constraints with their reference pins written out
# ==============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl

set corner   $::env(CORNER)
set sdc_file $::env(SDC_FILE)
set resolved_file $::env(RESOLVED_SDC)

read_stage 6_final $corner
set_wire_values
read_spef $results_dir/6_final.spef

set ::clock_tree_built 1
read_constraints $sdc_file

# ==============================================================================
# Reference pins
# ==============================================================================

set channel [open $sdc_file]
set text [read $channel]
close $channel

# The constraints take their port budgets from the sign-off installation's
# clock arrival helper. Each call is replaced by the pin that it picks on this
# layout at this corner, as sign-off does one corner a session, and the
# replacement must find that same pin again.
set helper_line {^source\s+\S*/sdc\.tcl\s*$}
if {[regexp -all -line $helper_line $text] != 1} {
    error "resolve: $sdc_file does not source the clock arrival helper exactly once"
}
set calls [lsort -unique [regexp -all -inline {\[at_mean_arrival \w+\]} $text]]
if {![llength $calls]} {
    error "resolve: $sdc_file has no at_mean_arrival call"
}

set pins {}
foreach call $calls {
    regexp {(\w+)\]$} $call -> clock
    set options [at_mean_arrival $clock]
    if {[llength $options] != 4 || [lindex $options 2] ne "-reference_pin"} {
        error "resolve: at_mean_arrival $clock gave no reference pin ($options)"
    }
    set pin_name [get_full_name [lindex $options 3]]
    set pattern [string map {[ \\[ ] \\]} $pin_name]
    set replacement "\[list -clock $clock -reference_pin \[get_pins {$pattern}\]\]"
    set found [eval [string range $replacement 1 end-1]]
    if {[get_full_name [lindex $found 3]] ne $pin_name} {
        error "resolve: $replacement does not find $pin_name"
    }
    set text [string map [list $call $replacement] $text]
    lappend pins "$clock $pin_name"
}

# ==============================================================================
# Copy
# ==============================================================================

set text [regsub -line $helper_line $text \
    "# The layout is routed, so its clocks are propagated.\nset ::clock_tree_built 1"]

set copy [open $resolved_file w]
puts $copy "# Written by flow/resolve_sdc.tcl from $sdc_file for the layout in $results_dir,"
puts $copy "# corner $corner, with the reference pin of each port budget written in."
puts -nonewline $copy $text
close $copy

foreach entry $pins {
    puts "resolve: corner $corner, [lindex $entry 0] ports referred to [lindex $entry 1]"
}
