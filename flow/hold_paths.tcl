# ==============================================================================
# hold_paths.tcl : hold paths through each hold buffer
# ==============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl

read_stage 6_final {slow fast}
set_wire_values
foreach corner {slow fast} {
    read_spef -corner $corner $results_dir/6_final.spef
}
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# Shift paths are timed as the repair times them, with scan_en free.
unset_case_analysis [get_ports $scan_enable_port]

# ==============================================================================
# Buffers and their classes
# ==============================================================================

set listing [open $::env(HOLD_LIST)]
set header [split [gets $listing] "\t"]
set name_column [lsearch $header buffer]
set class_column [lsearch $header class]
if {$name_column < 0 || $class_column < 0} {
    error "$::env(HOLD_LIST) has no buffer and class columns"
}
set class_of [dict create]
while {[gets $listing line] >= 0} {
    set fields [split $line "\t"]
    dict set class_of [lindex $fields $name_column] [lindex $fields $class_column]
}
close $listing
if {![dict size $class_of]} {
    error "$::env(HOLD_LIST) lists no hold buffer"
}

# ==============================================================================
# Paths
# ==============================================================================

# The part of a JSON report from one key to the next. Pin names hold
# brackets, so an array is cut at the key that follows it.
proc json_part {text key next} {
    set start [string first "\"$key\":" $text]
    set end [string first "\"$next\":" $text $start]
    if {$start < 0 || $end < 0} {
        return ""
    }
    string range $text $start $end
}

# The last arrival of a clock path, in ps
proc clock_arrival {text key next} {
    set arrivals [regexp -all -inline {"arrival": ([-+0-9.e]+)} [json_part $text $key $next]]
    if {![llength $arrivals]} {
        return ""
    }
    expr {[lindex $arrivals end] * 1e12}
}

proc json_value {text key} {
    if {![regexp "\"$key\": (\[-+0-9.e\]+)\[,\n\]" $text -> value] || ![string is double -strict $value]} {
        error "no number for $key in the path report:\n[string range $text 0 400]"
    }
    expr {$value * 1e12}
}

# One line a buffer and corner: the worst early path through its output,
# with the clock arrivals at launch and capture, the common path credit,
# the hold time, the data delay from the launching clock pin (or the
# input's clock reference) to the endpoint, and the delays of the hold
# buffers on it.
set out [open $::env(HOLD_PATHS) w]
puts $out [join {buffer class corner slack_ps launch_ps capture_ps crpr_ps hold_ps data_ps buffers_ps
    buffers own_ps startpoint endpoint} "\t"]
set missing 0
dict for {buffer class} $class_of {
    set pin [get_pins -quiet $buffer/Y]
    if {![llength $pin]} {
        error "hold buffer $buffer has no output pin Y in the layout"
    }
    foreach corner {fast slow} {
        with_output_to_variable text {
            report_checks -path_delay min -scene $corner -through $pin -format json -digits 3
        }
        if {![regexp {"endpoint": "([^"]+)"} $text -> endpoint]} {
            incr missing
            puts $out [join [list $buffer $class $corner unconstrained] "\t"]
            continue
        }
        regexp {"startpoint": "([^"]+)"} $text -> startpoint
        set launch [clock_arrival $text source_clock_path source_path]
        set capture [clock_arrival $text target_clock_path data_arrival_time]
        set arrival [json_value $text data_arrival_time]

        set points [regexp -all -inline {"pin": "([^"]+)",[^\}]*?"arrival": ([-+0-9.e]+)} \
            [json_part $text source_path target_clock]]
        set at [dict create]
        foreach {- name time} $points {
            dict set at $name [expr {$time * 1e12}]
        }
        set delays 0.0
        set count 0
        set own ""
        dict for {name time} $at {
            if {![regexp {^(.*)/Y$} $name -> inst] || ![dict exists $class_of $inst] || ![dict exists $at $inst/A]} continue
            set delay [expr {$time - [dict get $at $inst/A]}]
            set delays [expr {$delays + $delay}]
            incr count
            if {$inst eq $buffer} {
                set own $delay
            }
        }
        if {$own eq ""} {
            error "the path through $buffer/Y at $corner does not list the buffer"
        }
        regexp {"type": "([^"]+)"} $text -> check
        if {$launch eq "" || ($capture eq "" && $check ne "output_delay")} {
            error "the $check report through $buffer/Y at $corner has no clock path:\n[string range $text 0 400]"
        }
        # An output's hold is checked against its delay, with no clock path.
        if {$capture ne ""} {
            set capture [format %.1f $capture]
        } else {
            set capture -
        }
        puts $out [join [list $buffer $class $corner \
            [format %.1f [json_value $text slack]] [format %.1f $launch] $capture \
            [format %.1f [json_value $text crpr]] [format %.1f [expr {-[json_value $text margin]}]] \
            [format %.1f [expr {$arrival - $launch}]] [format %.1f $delays] $count [format %.1f $own] \
            $startpoint $endpoint] "\t"]
    }
}
close $out
puts "hold paths: [dict size $class_of] buffers, $missing paths without a check"

# ==============================================================================
# Summary
# ==============================================================================

# Medians by class and corner. A buffer is surplus where the slack through
# it less its own delay still meets the hold margin at both corners.
proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {!$count} {
        return 0.0
    }
    expr {($count % 2) ? [lindex $sorted [expr {$count / 2}]] :
        ([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}

set channel [open $::env(HOLD_PATHS)]
gets $channel
set rows [dict create]
while {[gets $channel line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 3] eq "unconstrained"} continue
    dict lappend rows [lindex $fields 1] $fields
}
close $channel

set summary [open $::env(HOLD_SUMMARY) w]
puts $summary "hold paths of the hold buffers, medians; surplus against the hold margin of $hold_margin ps"
puts $summary [format "%-22s %-6s %7s %8s %8s %7s %6s %7s %8s %7s %8s" class corner buffers slack_ps \
    skew_ps crpr_ps hold_ps data_ps delays_ps per_path surplus]
dict for {class fields} $rows {
    set slack_left [dict create]
    foreach row $fields {
        lassign $row buffer - corner slack - - - - - - - own
        dict lappend slack_left $buffer [expr {$slack - $own}]
    }
    set surplus 0
    dict for {buffer left} $slack_left {
        if {[tcl::mathfunc::min {*}$left] >= $hold_margin} {
            incr surplus
        }
    }
    foreach corner {fast slow} {
        set picked [lsearch -all -inline -index 2 $fields $corner]
        set clocked [lsearch -all -inline -not -index 5 $picked -]
        puts $summary [format "%-22s %-6s %7d %8.1f %8.1f %7.1f %6.1f %7.1f %8.1f %7.1f %8s" $class $corner \
            [llength $picked] [median [lmap row $picked { lindex $row 3 }]] \
            [median [lmap row $clocked { expr {[lindex $row 5] - [lindex $row 4]} }]] \
            [median [lmap row $clocked { lindex $row 6 }]] [median [lmap row $picked { lindex $row 7 }]] \
            [median [lmap row $picked { expr {[lindex $row 8] - [lindex $row 9]} }]] \
            [median [lmap row $picked { lindex $row 9 }]] [median [lmap row $picked { lindex $row 10 }]] \
            [expr {$corner eq "fast" ? $surplus : ""}]]
    }
}
close $summary
