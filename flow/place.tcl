# ==============================================================================
# place.tcl : scan stitching and timing-driven global placement
# ==============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
source $flow_dir/scan.tcl

read_stage 1_floorplan
read_constraints $::env(SDC_FILE)
set_wire_values
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

# The clock gates are instantiated kit cells and stay as they are.
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 1
    }
}

# ==============================================================================
# Port bands
# ==============================================================================

# The flops of the west and east ports stay in bands beside their pins, since
# the adapter and the fabric leave the block only part of the cycle there.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set band [expr {round($port_band_width * $dbu)}]
foreach {side prefix x0 x1} [list west fdi [$core xMin] [expr {[$core xMin] + $band}] \
                                  east fab [expr {[$core xMax] - $band}] [$core xMax]] {
    set region [odb::dbRegion_create [ord::get_db_block] ${side}_ports]
    odb::dbBox_create $region $x0 [$core yMin] $x1 [$core yMax]
    set group [odb::dbGroup_create $region ${side}_ports]
    set count 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![string match ${prefix}_* [$bterm getName]]} continue
        set flop [port_flop $bterm]
        if {$flop ne "" && [$flop getGroup] eq "NULL"} {
            $group addInst $flop
            incr count
        }
    }
    puts "port band: $count $side port flops kept within [format %.1f $port_band_width] um of the $side edge"
}

# ==============================================================================
# First placement and scan chains
# ==============================================================================

global_placement -density $place_density
stitch_scan_chains $reports_dir/scan_chains.rpt

# ==============================================================================
# Timing-driven placement
# ==============================================================================

global_placement -timing_driven -density $place_density

# The functional constraints hold scan_en at 0, and a port under case
# analysis gets no port buffer, which left the port driving all clock gates
# of the die. It gets its buffer here and is freed for the repair, which then
# builds its tree.
estimate_parasitics -placement
buffer_ports
insert_buffer -net $scan_enable_port -buffer_cell $scan_enable_buffer \
    -buffer_name ${scan_enable_port}_port -net_name ${scan_enable_port}_buffered

# A port that reaches clock gate enables is passed over by buffer_ports and
# would drive them bare, so it gets its buffer by name.
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} continue
    set gate_enables [lsearch -all -inline [lmap iterm [$net getITerms] {
        expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "ENA"}
    }] 1]
    if {[llength $gate_enables] == 0} continue
    set port [$bterm getName]
    insert_buffer -net $port -buffer_cell $port_enable_buffer -buffer_name ${port}_port -net_name ${port}_buffered
    puts "port buffer: $port drives [llength $gate_enables] clock gate enables through ${port}_port"
}
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports $scan_enable_port]
global_connect

detailed_placement
check_placement

# ==============================================================================
# Checks and results
# ==============================================================================

estimate_parasitics -placement
check_constraints place_check.rpt
check_macros
check_supply_pins

save_stage 2_place
