# ==============================================================================
# boundary_paths.tcl : flat timing of boundary paths at one corner
# ==============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl

set corner $::env(CORNER)

read_stage 6_final $corner
set_wire_values
read_spef $results_dir/6_final.spef

set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# Every input, the clock ports among them, takes a 20 ps edge and every output
# a 5 fF load, so that the timing model is read at the same points.
set port_slew 20
set port_load 5
set_input_transition $port_slew [all_inputs]
set_load $port_load [all_outputs]

# ==============================================================================
# Paths
# ==============================================================================

proc ps {time} {
    format %.1f [sta::time_sta_ui $time]
}

proc edge_name {edge} {
    dict get {^ rise v fall} $edge
}

proc worst_path {args} {
    set found [find_timing_paths {*}$args -group_path_count 1]
    if {[llength $found] != 1} {
        error "boundary paths: no path for find_timing_paths $args"
    }
    return [lindex $found 0]
}

set figures [open $::env(FIGURES) w]
puts $figures [format "%-6s %-6s %-18s %-5s %-8s %-34s %7s %7s %10s %11s %8s" \
    corner check port edge clock other slew_ps load_ff arrival_ps required_ps flat_ps]

proc write_figure {check port edge clock other arrival required flat} {
    global figures corner port_slew port_load
    puts $figures [format "%-6s %-6s %-18s %-5s %-8s %-34s %7.1f %7.1f %10s %11s %8.1f" \
        $corner $check [get_full_name $port] [edge_name $edge] [get_name $clock] [get_full_name $other] \
        $port_slew $port_load [ps $arrival] [ps $required] $flat]
}

# ------------------------------------------------------------------------------
# Port to register
# ------------------------------------------------------------------------------

# The figure is the setup or hold time at the port against the clock at its
# port: data delay and library check less or plus the capture clock delay.
foreach bus {fdi_rx_data fab_rx_data} {
    set late [worst_path -from [get_ports "$bus\[*\]"] -path_delay max]
    set port [[lindex [$late points] 0] pin]
    set flop [$late pin]
    set early [worst_path -from $port -to $flop -path_delay min]

    foreach {check path_end} [list setup $late hold $early] {
        set start [lindex [$path_end points] 0]
        set data  [sta::time_sta_ui [expr {[$path_end data_arrival_time] - [$start arrival]}]]
        set clock [sta::time_sta_ui [$path_end target_clk_delay]]
        set check_time [sta::time_sta_ui [$path_end margin]]
        if {$check eq "setup"} {
            set flat [expr {$data + $check_time - $clock}]
        } else {
            set flat [expr {$clock + $check_time - $data}]
        }
        write_figure $check $port [$start edge] [$path_end target_clk] $flop \
            [$path_end data_arrival_time] [$path_end data_required_time] $flat
    }
}

# ------------------------------------------------------------------------------
# Register to port
# ------------------------------------------------------------------------------

set outputs {}
foreach bus {fab_tx_data fdi_tx_data} {
    set late [worst_path -to [get_ports "$bus\[*\]"] -path_delay max]
    set port [$late pin]
    set early [worst_path -to $port -path_delay min]
    foreach {check path_end} [list late $late early $early] {
        lappend outputs [list $check $port [$path_end end_transition] [$path_end target_clk] \
            [[lindex [$path_end points] 0] pin] [$path_end data_arrival_time] [$path_end data_required_time]]
    }
}

# The figure is the arrival at the port from the clock edge at its port, taken
# again without the derate: the model's delay arcs carry none, and the die
# applies its own to them, whereas its check arcs hold the block's.
unset_timing_derate
foreach output $outputs {
    lassign $output check port edge clock flop arrival required
    set to [dict get {^ -rise_to v -fall_to} $edge]
    set path_delay [dict get {late max early min} $check]
    set nominal [worst_path -through $flop $to $port -path_delay $path_delay]
    write_figure $check $port $edge $clock $flop $arrival $required [ps [$nominal data_arrival_time]]
}

close $figures
puts "boundary paths: corner $corner written to $::env(FIGURES)"
