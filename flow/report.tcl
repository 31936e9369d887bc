# ==============================================================================
# report.tcl : timing, area, clocks and congestion of a stage
# ==============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
source $flow_dir/clock_report.tcl

set mode  $::env(MODE)
set stage $::env(STAGE)
set label [dict get {2_place place 3_cts cts 4_groute groute 6_final final} $stage]
set corners [expr {$stage eq "2_place" ? "slow" : "slow fast"}]

read_stage $stage $corners
set_wire_values
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

# Parasitics come before the constraints, whose port budgets count from the
# clock arrivals.
switch $stage {
    2_place - 3_cts {
        estimate_parasitics -placement
    }
    4_groute {
        read_guides $results_dir/4_groute.guide
        estimate_parasitics -global_routing
    }
    6_final {
        foreach corner $corners {
            read_spef -corner $corner $results_dir/6_final.spef
        }
    }
}
if {$stage ne "2_place"} {
    set ::clock_tree_built 1
}
read_constraints $::env(SDC_FILE)
check_constraints ${label}_${mode}_check.rpt

# ==============================================================================
# Timing
# ==============================================================================

report_checks -path_delay max -scene slow -group_path_count 30 -endpoint_path_count 1 -sort_by_slack \
    -fields {fanout capacitance slew} -digits 1 > $reports_dir/${label}_${mode}_setup_paths.rpt
foreach corner $corners {
    report_checks -path_delay min -scene $corner -group_path_count 10 -digits 1 \
        > $reports_dir/${label}_${mode}_hold_${corner}_paths.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/${label}_${mode}_electrical.rpt

# One line for each of the worst paths: slack, cells passed (the start flop
# included), startpoint and endpoint.
set paths [open $reports_dir/${label}_${mode}_setup_paths.rpt]
set table [open $reports_dir/${label}_${mode}_worst_paths.rpt w]
puts $table [format "%9s %6s  %-60s %s" slack_ps cells startpoint endpoint]
foreach line [split [read $paths] "\n"] {
    if {[regexp {^Startpoint: (\S+)} $line -> start]} {
        set stages 0
    } elseif {[regexp {^Endpoint: (\S+)} $line -> end]} {
    } elseif {[regexp {[\^v] \S+ \(([A-Za-z0-9_]+)\)$} $line]} {
        incr stages
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
        puts $table [format "%9.1f %6d  %-60s %s" $slack [expr {$stages - 2}] $start $end]
    }
}
close $paths
close $table

# Worst setup slack at each interface, in and out.
set interfaces {}
foreach {name prefix} {west fdi east fab register reg} {
    set inputs [get_ports -quiet ${prefix}_* -filter "direction == input"]
    set outputs [get_ports -quiet ${prefix}_* -filter "direction == output"]
    foreach {way option ports} [list in -from $inputs out -to $outputs] {
        set slack ""
        foreach path_end [find_timing_paths $option $ports -path_delay max -group_path_count 1] {
            set slack [sta::time_sta_ui [$path_end slack]]
        }
        lappend interfaces ${name}_${way}_slack_ps $slack
    }
}

set setup_wns [worst_slack -max -scene slow]
set setup_tns [total_negative_slack -max -scene slow]
set failing   [sta::endpoint_violation_count max]
set holds {}
foreach corner $corners {
    lappend holds hold_wns_${corner}_ps [worst_slack -min -scene $corner] \
        hold_tns_${corner}_ps [total_negative_slack -min -scene $corner]
}

# ==============================================================================
# Tracker paths
# ==============================================================================

# Worst setup slack at SS and hold slack at the fastest corner loaded (FF
# after the clock tree) of the tracker's paths between the port ranks, its
# valid bits and its banks.
proc bank_pins {pattern} {
    get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == fakeregfile_128x64" *] -filter "name =~ $pattern"
}
set tracker_paths [list \
    i1_to_valid_group  [get_cells -quiet i1_*] [get_cells -quiet u_tracker.i2_group*] \
    i1_to_bank_read    [get_cells -quiet i1_*] [concat [bank_pins raddr_in*] [bank_pins ren_in]] \
    o1_to_bank_write   [get_cells -quiet o1_*] [concat [bank_pins waddr_in*] [bank_pins wen_in] [bank_pins wdata_in*]] \
    o1_to_valid_bits   [get_cells -quiet o1_*] [get_cells -quiet u_tracker.tag_valid*] \
    bank_read_to_i3    [get_cells -quiet -filter "ref_name == fakeregfile_128x64" *] [get_cells -quiet u_tracker.i3_*]]
set tracker_slacks {}
set hold_corner [lindex $corners end]
if {$mode ne "func"} {
    set tracker_paths {}
}
set table [open $reports_dir/${label}_${mode}_tracker_paths.rpt w]
puts $table [format "%-20s %9s %9s  %-50s %s" path slack_ps hold_ps startpoint endpoint]
foreach {name from to} $tracker_paths {
    if {![llength $from] || ![llength $to]} {
        error "tracker path $name finds no start or end"
    }
    set setup_end [lindex [find_timing_paths -from $from -to $to -path_delay max -scene slow -group_path_count 1] 0]
    set hold_end [lindex [find_timing_paths -from $from -to $to -path_delay min -scene $hold_corner -group_path_count 1] 0]
    if {$setup_end eq "" || $hold_end eq ""} {
        error "tracker path $name has no timed path"
    }
    set slack [sta::time_sta_ui [$setup_end slack]]
    set hold [sta::time_sta_ui [$hold_end slack]]
    puts $table [format "%-20s %9.1f %9.1f  %-50s %s" $name $slack $hold [get_full_name [$setup_end startpoint]] \
        [get_full_name [$setup_end endpoint]]]
    lappend tracker_slacks ${name}_slack_ps $slack ${name}_hold_${hold_corner}_ps $hold
}
close $table

# ==============================================================================
# Area and cells
# ==============================================================================

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block [ord::get_db_block]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set counts [dict create cells 0 flops 0 scan_flops 0 clock_gates 0 taps 0 macros 0 LVT 0 RVT 0 SLVT 0]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {$name in $filler_cells} {
        continue
    }
    if {[string match TAPCELL* $name]} {
        dict incr counts taps
        set tap_area [expr {$tap_area + $area}]
        continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(DFF|SDF|ASYNC)} $name]} { dict incr counts flops }
    if {[string match SDF* $name]} { dict incr counts scan_flops }
    if {[string match ICG* $name]} { dict incr counts clock_gates }
    switch -glob $name {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_R  { dict incr counts RVT }
        *_ASAP7_75t_L  { dict incr counts LVT }
    }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]

# ==============================================================================
# Port flops
# ==============================================================================

# Distance from each west and east pin to its port flop.
set port_distances [dict create west {} east {}]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^(fdi|fab)_(rx|tx)_} $name -> side]} continue
    set edge [expr {$side eq "fdi" ? "west" : "east"}]
    set flop [port_flop $bterm]
    if {$flop eq ""} continue
    set pin_box [$bterm getBBox]
    set flop_box [$flop getBBox]
    set distance [expr {abs(([$flop_box xMin] + [$flop_box xMax]) - ([$pin_box xMin] + [$pin_box xMax])) / 2.0 / $dbu}]
    dict lappend port_distances $edge $distance
}

# ==============================================================================
# Congestion
# ==============================================================================

# The shift mode shares the layout, so only its timing is reported.
if {$mode eq "func" && $stage eq "2_place"} {
    global_route -allow_congestion -verbose -congestion_report_file $reports_dir/place_congestion.rpt
}

# ==============================================================================
# Clocks
# ==============================================================================

set clocks {}
if {$stage ne "2_place" && $mode eq "func"} {
    set clocks [report_clocks $reports_dir/${label}_clocks.rpt $corners]
}
if {$mode eq "shift"} {
    set clocks [report_scan_enable $scan_enable_port]
}

# ==============================================================================
# Summary
# ==============================================================================

set summary [open $reports_dir/${label}_${mode}_summary.rpt w]
puts $summary [format "%-32s %12.1f" setup_wns_ps $setup_wns]
puts $summary [format "%-32s %12.1f" setup_tns_ps $setup_tns]
puts $summary [format "%-32s %12d"   setup_failing_endpoints $failing]
foreach {key value} $holds {
    puts $summary [format "%-32s %12.1f" $key $value]
}
puts $summary [format "%-32s %12.2f" core_area_um2 $core_area]
puts $summary [format "%-32s %12.2f" cell_area_um2 $cell_area]
puts $summary [format "%-32s %12.2f" macro_area_um2 $macro_area]
puts $summary [format "%-32s %12.2f" utilization_pct $utilization]
foreach {key value} [concat $interfaces $tracker_slacks $clocks] {
    if {$value ne ""} {
        puts $summary [format "%-32s %12.1f" $key $value]
    }
}
dict for {key value} $counts {
    puts $summary [format "%-32s %12d" $key $value]
}
dict for {edge distances} $port_distances {
    if {[llength $distances]} {
        puts $summary [format "%-32s %12d" ${edge}_port_flops [llength $distances]]
        puts $summary [format "%-32s %12.1f" ${edge}_port_flop_max_um [tcl::mathfunc::max {*}$distances]]
        puts $summary [format "%-32s %12d" ${edge}_port_flops_over_15um [llength [lmap d $distances { if {$d > 15} { set d } else continue }]]]
    }
}
puts $summary [format "%-32s %12.1f" slvt_share_pct [expr {100.0 * [dict get $counts SLVT] / [dict get $counts cells]}]]
close $summary
puts [read [open $reports_dir/${label}_${mode}_summary.rpt]]
