# ==============================================================================
# eco_report.tcl : room and timing of the erratum's cells
# ==============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl

set stage $::env(STAGE)
read_stage $stage slow
set_wire_values
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set report [open $reports_dir/eco_room_$stage.rpt w]

# ==============================================================================
# Free sites beside each slot's verdict cells
# ==============================================================================

# The box of the verdict registers that the erratum feeds in a slot (the
# completion and log flags, the log cause and the first rewrite code copy),
# 5 um wider on every side. Sites under fillers count as free.
set site_area 0
foreach row [$block getRows] {
    set site [$row getSite]
    set site_area [expr {[$site getWidth] * [$site getHeight] / double($dbu * $dbu)}]
    break
}
set margin [expr {5 * $dbu}]
puts $report [format "%-6s %-34s %10s %10s %10s %6s" slot box_um row_um2 cells_um2 free_um2 eco]
for {set slot 0} {$slot < 4} {incr slot} {
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach inst [$block getInsts] {
        if {![regexp {^g_slot\\?\[(\d)\\?\]\.u_verdict\.(cpl_valid|log_valid|rewrite_code\\?\[[01]\\?\]|log_stored\\?\[[0-3]\\?\])} \
                [$inst getName] -> owner] || $owner != $slot} continue
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set x0 [expr {$x0 - $margin}]
    set y0 [expr {$y0 - $margin}]
    set x1 [expr {$x1 + $margin}]
    set y1 [expr {$y1 + $margin}]
    set row_area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set ox0 [expr {max($x0, [$box xMin])}]
        set ox1 [expr {min($x1, [$box xMax])}]
        set oy0 [expr {max($y0, [$box yMin])}]
        set oy1 [expr {min($y1, [$box yMax])}]
        if {$ox1 > $ox0 && $oy1 > $oy0} {
            set row_area [expr {$row_area + ($ox1 - $ox0) * double($oy1 - $oy0) / ($dbu * $dbu)}]
        }
    }
    set cell_area 0.0
    set eco_cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller]} continue
        set box [$inst getBBox]
        set ox0 [expr {max($x0, [$box xMin])}]
        set ox1 [expr {min($x1, [$box xMax])}]
        set oy0 [expr {max($y0, [$box yMin])}]
        set oy1 [expr {min($y1, [$box yMax])}]
        if {$ox1 > $ox0 && $oy1 > $oy0} {
            set cell_area [expr {$cell_area + ($ox1 - $ox0) * double($oy1 - $oy0) / ($dbu * $dbu)}]
            if {[string match eco_* [$inst getName]]} {
                incr eco_cells
            }
        }
    }
    puts $report [format "%-6d %-34s %10.1f %10.1f %10.1f %6d" $slot \
        [format "(%.1f %.1f) (%.1f %.1f)" [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
            [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]] \
        $row_area $cell_area [expr {$row_area - $cell_area}] $eco_cells]
}

# ==============================================================================
# Timing of the new cells
# ==============================================================================

set eco_insts [lmap inst [$block getInsts] { if {[string match eco_* [$inst getName]]} { $inst getName } else continue }]
puts $report "\ncells of the patch: [llength $eco_insts]"
if {[llength $eco_insts] && [file exists $results_dir/$stage.spef]} {
    read_spef $results_dir/$stage.spef
    set ::clock_tree_built 1
    read_constraints $::env(SDC_FILE)
    set_case_analysis 0 [get_ports $scan_enable_port]
    foreach slot {0 1 2 3} {
        set ends [get_pins -quiet "g_slot\\\[$slot\\\].u_verdict.cpl_valid*/D"]
        set path [find_timing_paths -to $ends -path_delay max -group_path_count 1]
        if {[llength $path]} {
            puts $report [format "slot %d  worst setup at SS into cpl_valid  %7.1f ps" $slot \
                [expr {[get_property [lindex $path 0] slack] * 1.0}]]
        }
    }
    puts $report ""
    report_checks -path_delay max -through [get_cells $eco_insts] -format full_clock_expanded \
        -fields {slew cap input_pins} -digits 1 > $reports_dir/eco_worst_path_$stage.rpt
}
close $report
puts "eco report: $reports_dir/eco_room_$stage.rpt"
