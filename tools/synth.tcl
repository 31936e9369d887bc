# ==============================================================================
# synth.tcl : synthesis of the firewall at the slow corner
# ==============================================================================

lassign $argv file_list sdc_file out_dir
file mkdir $out_dir

# ==============================================================================
# Libraries
# ==============================================================================

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# LVT comes first and sets the units; RVT is read for the clock gates that the
# RTL instantiates and for slack-free logic; SLVT is held to its share below.
foreach vt {LVT RVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz
                   AO_%s_SS_nldm_211120.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
foreach macro {fakeram_256x64 fakeram_256x128 fakeregfile_128x64} {
    read_liberty $lib_dir/$macro.lib
}

# Flops must have a scan twin with the same output (DFFHQN to SDFH), so the
# Q-output flops are barred. Scan flops are swapped in after the floorplan.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF*}

# ==============================================================================
# Design
# ==============================================================================

set sources {}
set list_dir [file dirname $file_list]
foreach line [split [read [open $file_list]] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} continue
    if {[file exists $line]} {
        lappend sources $line
    } elseif {[file exists [file join $list_dir $line]]} {
        lappend sources [file join $list_dir $line]
    } else {
        error "$file_list names $line, which is not found"
    }
}
read_rtl -top cfw {*}$sources

# Registers are kept by name and polarity before the outline is sized, so that
# the later checks pair them with the RTL and no flop is merged away. A level
# built for power names a dump of the workload, and lets registers that equal
# others merge and unread ones go, since each costs clock power.
set for_power [expr {[info exists ::env(SYNTH_ACTIVITY)] && $::env(SYNTH_ACTIVITY) ne ""}]
set_register_policy keep
if {!$for_power} {
    set_keep_registers
}
set_design_rules -same_polarity

# Each constant output gets its own tie cell; scan stitching replaces the tie
# cells of scan_out.
set_tie_cells -per_port -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

set_thread_count 8
read_sdc -read_dir /opt/signoff $sdc_file

set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICGx*_ASAP7_75t_*"]

# The reset synchronisers' test-mode bypass is built from kit cells so that
# the raw reset never merges into the synchronised one.
set_dont_touch [get_cells -hierarchical -filter "name =~ *_reset_sync.u_*"]

# ==============================================================================
# Synthesis
# ==============================================================================

# A level built for power reads the workload's dump and gates the clocks of
# registers whose enables hold them most of the time; the frozen design
# keeps the clock gates of its RTL alone.
if {$for_power} {
    read_activity -scope cfw_tb/dut -clock clk_core $::env(SYNTH_ACTIVITY)
    set_clock_gating -cells ICGx1_ASAP7_75t_R
    synthesize -power 1 -stages $out_dir/stages
} else {
    synthesize -stages $out_dir/stages
}

write_netlist $out_dir/cfw.v
write_register_record $out_dir/registers.txt

# ==============================================================================
# Reports
# ==============================================================================

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 > $out_dir/paths.rpt

set counts [dict create total 0 flops 0 LVT 0 RVT 0 SLVT 0 macros 0 area 0.0]
foreach cell [get_cells *] {
    set lib_cell [get_lib_cells -of_objects $cell]
    set name [get_name $lib_cell]
    if {[string match fake* $name]} {
        dict incr counts macros
        continue
    }
    dict incr counts total
    dict set counts area [expr {[dict get $counts area] + [get_property $lib_cell area]}]
    if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $name]} {
        dict incr counts flops
    }
    switch -glob $name {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_R  { dict incr counts RVT }
        *_ASAP7_75t_L  { dict incr counts LVT }
    }
}

set slvt_share [expr {100.0 * [dict get $counts SLVT] / max(1, [dict get $counts total])}]
set summary [open $out_dir/summary.rpt w]
puts $summary [format "%-14s %10d" cells [dict get $counts total]]
puts $summary [format "%-14s %10d" flops [dict get $counts flops]]
puts $summary [format "%-14s %10d" macros [dict get $counts macros]]
puts $summary [format "%-14s %10.1f" cell_area_um2 [dict get $counts area]]
foreach vt {LVT RVT SLVT} {
    puts $summary [format "%-14s %10d %6.1f%%" $vt [dict get $counts $vt] \
        [expr {100.0 * [dict get $counts $vt] / max(1, [dict get $counts total])}]]
}
close $summary
puts [read [open $out_dir/summary.rpt]]

if {$slvt_share > 35.0} {
    error [format "SLVT share %.1f%% is over the 35%% limit" $slvt_share]
}
