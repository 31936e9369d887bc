# ==============================================================================
# metal_eco.tcl : release 1.3 ID from spare cells, metal only
# ==============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl

read_libraries {slow fast}
read_db $::env(BASE_DB)
set_dont_use $dont_use_cells
set_wire_values
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# ==============================================================================
# Base layout
# ==============================================================================

# Cells by name with master, place, orientation and status, and every signal
# pin with its net, to prove afterwards that only connections changed
proc cell_record {inst} {
    list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

proc pin_nets {} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]
            dict set pins [list [$inst getName] [[$iterm getMTerm] getName]] \
                [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
    }
    return $pins
}

set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [cell_record $inst]
}
set pins_before [pin_nets]

# Names without the database's escapes, as the RTL writes them
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The one register of the RTL name, which synthesis may have suffixed
proc find_register {name} {
    set pattern "^[string map {. \\. [ \\[ ] \\]} $name](\\$.*)?\$"
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [plain_name $inst]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "metal eco: [llength $found] instances for the register $name"
    }
    return [lindex $found 0]
}

# ==============================================================================
# Taps
# ==============================================================================

# The decode is 1 for a read of word 0, so it takes the address bits 15 to 2
# and the write flag from their registers, whose names the RTL fixes in
# every build of the base. Each term below is an AND of zero conditions
# (polarity and) or its complement (nand). Synthesis keeps the polarity of
# every register, and the scan flop's only output QN is the complement of
# the bit, so a QN net is already the zero condition of its bit.
set target [find_register {u_regs.access_rdata[1]}]
set target_d [$target findITerm D]
set old_d [$target_d getNet]
if {$old_d eq "NULL"} {
    error "metal eco: [plain_name $target] has no D net"
}

set literals {}
set tapped {}
foreach name [concat [lmap bit {2 3 4 5 6 7 8 9 10 11 12 13 14 15} { format {u_reg_bridge.access_addr[%d]} $bit }] \
                     {u_reg_bridge.access_write}] {
    set flop [find_register $name]
    set output ""
    foreach iterm [$flop getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set output $iterm
        }
    }
    if {$output eq ""} {
        error "metal eco: $name drives no net"
    }
    set pin [[$output getMTerm] getName]
    switch $pin {
        QN { set polarity and }
        Q  { set polarity nand }
        default { error "metal eco: $name drives its net from $pin" }
    }
    set net [$output getNet]
    lappend literals [list $net $polarity {*}[centre $flop]]
    dict set tapped [$net getName] "$name $pin"
}
puts "metal eco: [llength $literals] registers tapped for the ID decode"

# ==============================================================================
# Spare cells
# ==============================================================================

# A spare is free while its output is open and each input hangs on a tie net.
proc tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set free {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_} [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[string match TIE* $master] || [string match SDF* $master]} continue
    set open 1
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set open 0
        }
        if {[$iterm isInputSignal] && ![tie_net [$iterm getNet]]} {
            set open 0
        }
    }
    if {$open} {
        lappend free $inst
    }
}
puts "metal eco: [llength $free] free spare gates"

# Each function with the spare masters that can serve it: the logic pins in
# order and any pin that must stay on a tie net of the given kind. An AOI21
# with B held low is a NAND2, an OAI21 with B held high a NOR2.
set gate_choices {
    nand2 {{NAND2* {A B} {}} {AOI21* {A1 A2} {B TIELO}}}
    nor2  {{NOR2* {A B} {}} {OAI21* {A1 A2} {B TIEHI}}}
    inv   {{INV* {A} {}}}
    or2   {{OR2* {A B} {}}}
}
set used {}
set serial 0

proc tie_kind {net} {
    foreach iterm [$net getITerms] {
        set master [[[$iterm getInst] getMaster] getName]
        if {[$iterm isOutputSignal] && [string match TIE* $master]} {
            return [string range $master 0 4]
        }
    }
    return ""
}

# The free spare for the function on the shortest path from the point of its
# inputs to the register, as {cost instance pins}. A plain gate wins a tie
# within a cluster.
proc best_spare {function x y} {
    global free gate_choices target_x target_y
    set best ""
    foreach inst $free {
        set master [[$inst getMaster] getName]
        set penalty 0
        foreach choice [dict get $gate_choices $function] {
            lassign $choice pattern pins held
            set fits [string match $pattern $master]
            foreach {pin kind} $held {
                if {$fits && [tie_kind [[$inst findITerm $pin] getNet]] ne $kind} {
                    set fits 0
                }
            }
            if {$fits} {
                lassign [centre $inst] sx sy
                set cost [expr {abs($sx - $x) + abs($sy - $y) + abs($sx - $target_x) + abs($sy - $target_y) + $penalty}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $inst $pins]
                }
            }
            set penalty 1000
        }
    }
    if {$best eq ""} {
        error "metal eco: no free spare for a $function gate"
    }
    return $best
}

# The logic pins leave their tie net for the input nets; the output drives a
# new net. The spare and its tie nets are held against changes, so that hold
# is lifted around the edit.
proc use_spare {inst pins inputs function} {
    global block used serial
    if {[llength $pins] != [llength $inputs]} {
        error "metal eco: [$inst getName] takes [llength $pins] inputs for [llength $inputs] nets"
    }
    $inst setDoNotTouch 0
    foreach pin $pins net $inputs {
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        $iterm disconnect
        $iterm connect $net
        $tie setDoNotTouch 1
    }
    set output [odb::dbNet_create $block [format revision_term_%d $serial]]
    incr serial
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $output
        }
    }
    $inst setDoNotTouch 1
    lappend used [list $inst $function]
    return $output
}

# ==============================================================================
# Decode tree
# ==============================================================================

# Indices of the two terms nearest each other
proc nearest_pair {terms} {
    set best ""
    for {set first 0} {$first < [llength $terms]} {incr first} {
        for {set second [expr {$first + 1}]} {$second < [llength $terms]} {incr second} {
            lassign [lindex $terms $first] - - x0 y0
            lassign [lindex $terms $second] - - x1 y1
            set distance [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $first $second]
            }
        }
    }
    lrange $best 1 2
}

# Gates as {function inputs x y}, each on the cheapest spare left, the
# cheapest gate first; their outputs as {net x y}
proc build_gates {gates} {
    global free
    set outputs {}
    while {[llength $gates]} {
        set best ""
        foreach gate $gates {
            lassign $gate function inputs x y
            set spare [best_spare $function $x $y]
            if {$best eq "" || [lindex $spare 0] < [lindex $best 0]} {
                set best [concat $spare [list $gate]]
            }
        }
        lassign $best - inst pins gate
        set free [lsearch -all -inline -not -exact $free $inst]
        set gates [lsearch -all -inline -not -exact $gates $gate]
        lassign $gate function inputs
        lappend outputs [list [use_spare $inst $pins $inputs $function] {*}[centre $inst]]
    }
    return $outputs
}

# Edits go between the two halves of an incremental global route, so that
# only the changed nets get new guides.
global_route -start_incremental

# A Q output, which the base does not have, would first go through an
# inverter. Terms are then joined in nearest pairs, level by level: NAND2 on
# and terms, NOR2 on nand terms, so every level flips the polarity. A term
# left over at a level goes through an inverter to keep in step.
lassign [centre $target] target_x target_y
set terms [lsearch -all -inline -index 1 -exact $literals and]
set gates [lmap term [lsearch -all -inline -index 1 -exact $literals nand] {
    lassign $term net - x y
    list inv [list $net] $x $y
}]
foreach output [build_gates $gates] {
    lappend terms [linsert $output 1 and]
}
while {[llength $terms] > 1} {
    set polarity [lindex $terms 0 1]
    set gates {}
    while {[llength $terms] > 1} {
        lassign [nearest_pair $terms] first second
        lassign [lindex $terms $first] net0 - x0 y0
        lassign [lindex $terms $second] net1 - x1 y1
        lappend gates [list [expr {$polarity eq "and" ? "nand2" : "nor2"}] [list $net0 $net1] \
            [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        set terms [lreplace [lreplace $terms $second $second] $first $first]
    }
    foreach term $terms {
        lassign $term net - x y
        lappend gates [list inv [list $net] $x $y]
    }
    set polarity [expr {$polarity eq "and" ? "nand" : "and"}]
    set terms [lmap output [build_gates $gates] { linsert $output 1 $polarity }]
}
lassign [lindex $terms 0] select polarity select_x select_y
if {$polarity eq "nand"} {
    lassign [lindex [build_gates [list [list inv [list $select] $select_x $select_y]]] 0] select select_x select_y
}
$select rename revision_select

# The register's new D is its old D or the decode. Both are 0 on a write.
foreach iterm [$old_d getITerms] {
    if {[$iterm isOutputSignal]} {
        lassign [centre [$iterm getInst]] driver_x driver_y
    }
}
set gates [list [list or2 [list $old_d $select] [expr {($select_x + $driver_x) / 2}] [expr {($select_y + $driver_y) / 2}]]]
set new_d [lindex [build_gates $gates] 0 0]
$new_d rename revision_data
$target_d disconnect
$target_d connect $new_d
puts "metal eco: [llength $used] spare gates used, [plain_name $target] D from [$new_d getName]"

# ==============================================================================
# Changed connections
# ==============================================================================

# Only spare pins and the register's D may have changed: a spare input from
# its tie net to a logic net, a spare output from open to a new net. Every
# other pin keeps its net, the tapped nets' drivers and loads included.
proc allowed_change {key before after} {
    global target_key block
    lassign $key name pin
    if {$key eq $target_key} {
        return 1
    }
    if {![regexp {^spare_\d+_} $name]} {
        return 0
    }
    if {[[[$block findInst $name] findITerm $pin] isOutputSignal]} {
        return [expr {$before eq ""}]
    }
    expr {[tie_net [$block findNet $before]] && ![tie_net [$block findNet $after]]}
}

set pins_after [pin_nets]
set target_key [list [$target getName] D]
set faults {}
set changed_pins {}
set changed_nets {}
dict for {key after} $pins_after {
    set before [expr {[dict exists $pins_before $key] ? [dict get $pins_before $key] : ""}]
    if {$before eq $after} continue
    if {![allowed_change $key $before $after]} {
        lappend faults "[join $key /] moved from '$before' to '$after'"
    }
    lassign $key name pin
    dict lappend changed_pins $name [list $pin $before $after]
    foreach net_name [list $before $after] {
        if {$net_name ne ""} {
            dict set changed_nets $net_name [$block findNet $net_name]
        }
    }
}
dict for {key before} $pins_before {
    if {![dict exists $pins_after $key]} {
        lappend faults "[join $key /] is gone"
    }
}

# Cells added, removed, resized and moved, taps and fillers included
set cells_added 0
set cells_removed 0
set cells_resized 0
set cells_moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr cells_added
        lappend faults "$name was added"
        continue
    }
    lassign [dict get $cells_before $name] master x y orient status
    if {[[$inst getMaster] getName] ne $master} {
        incr cells_resized
        lappend faults "$name was resized from $master"
    }
    if {[lrange [cell_record $inst] 1 4] ne [list $x $y $orient $status]} {
        incr cells_moved
        lappend faults "$name was moved or unfixed"
    }
}
dict for {name record} $cells_before {
    if {[$block findInst $name] eq "NULL"} {
        incr cells_removed
        lappend faults "$name was removed"
    }
}
if {[llength $faults]} {
    error "metal eco: the edit went beyond spare connections:\n[join [lrange $faults 0 19] \n]"
}
puts "metal eco: [dict size $changed_pins] instances and [dict size $changed_nets] nets changed"

# ==============================================================================
# Routing of the changed nets
# ==============================================================================

# The changed nets lose their wires and are routed again on the signal
# layers; every other wire stays as the base has it.
foreach net [dict values $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_iterations 100 -congestion_report_file $reports_dir/metal_eco_congestion.rpt

set drc_report $reports_dir/metal_eco_drc.rpt
set route_options [list -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -output_drc $drc_report -verbose 1]
set markers 1
for {set pass 1} {$markers > 0 && $pass <= 3} {incr pass} {
    detailed_route {*}$route_options
    set markers [route_markers $drc_report]
    puts "metal eco: $markers markers after routing pass $pass"
}
if {$markers} {
    error "the routing of the changed nets did not close: $markers markers in $drc_report"
}
foreach net [dict values $changed_nets] {
    if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
        error "metal eco: [$net getName] has no wire after routing"
    }
}

# ==============================================================================
# Legality
# ==============================================================================

check_placement
detailed_route -check_only -output_drc $reports_dir/metal_eco_check_drc.rpt
set markers [route_markers $reports_dir/metal_eco_check_drc.rpt]
puts "metal eco: $markers router markers on the whole layout"
if {$markers} {
    error "the ECO layout has $markers router markers, see $reports_dir/metal_eco_check_drc.rpt"
}
set antennas [check_antennas -report_file $reports_dir/metal_eco_antennas.rpt]
puts "metal eco: $antennas nets break the antenna rules"
check_macros
check_supply_pins

# ==============================================================================
# Report
# ==============================================================================

# The share counts against the base's standard cells, taps, fillers and
# macros left out.
set base_cells 0
dict for {name record} $cells_before {
    set master_name [lindex $record 0]
    set master [[ord::get_db] findMaster $master_name]
    if {[$master isBlock] || $master_name eq $tap_cell || $master_name in $filler_cells} continue
    incr base_cells
}
set changed_count [dict size $changed_pins]
set share [expr {100.0 * $changed_count / $base_cells}]

set report [open $reports_dir/metal_eco.rpt w]
puts $report [format "%-20s %s" base $::env(BASE_DB)]
puts $report [format "%-20s %8d  standard cells without taps and fillers" base_cells $base_cells]
puts $report [format "%-20s %8d" cells_added $cells_added]
puts $report [format "%-20s %8d" cells_removed $cells_removed]
puts $report [format "%-20s %8d" cells_resized $cells_resized]
puts $report [format "%-20s %8d" cells_moved $cells_moved]
puts $report [format "%-20s %8d" spare_cells_used [llength $used]]
puts $report [format "%-20s %8d" nets_changed [dict size $changed_nets]]
puts $report [format "%-20s %8d  %.3f%% of the base cells" changed_instances $changed_count $share]
puts $report ""
puts $report "spare cells used"
foreach entry [lsort -command {apply {{a b} { string compare [[lindex $a 0] getName] [[lindex $b 0] getName] }}} $used] {
    lassign $entry inst function
    regexp {^(spare_\d+)_} [$inst getName] -> cluster
    lassign [$inst getLocation] x y
    puts $report [format "  %-22s %-22s %-9s %-6s %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        $cluster $function [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
puts $report ""
puts $report "nets changed"
foreach name [lsort -dictionary [dict keys $changed_nets]] {
    set net [dict get $changed_nets $name]
    if {[dict exists $tapped $name]} {
        set role "tapped [dict get $tapped $name]"
    } elseif {$name eq [$old_d getName]} {
        set role "old D of [plain_name $target]"
    } elseif {[tie_net $net]} {
        set role "tie"
    } else {
        set role "new"
    }
    puts $report [format "  %-28s %s" [string map {\\ {}} $name] $role]
}
puts $report ""
puts $report "instances whose connections changed"
foreach name [lsort -dictionary [dict keys $changed_pins]] {
    foreach change [dict get $changed_pins $name] {
        lassign $change pin before after
        puts $report [format "  %-40s %-4s %-28s %s" [string map {\\ {}} $name] $pin \
            [expr {$before eq "" ? "-" : [string map {\\ {}} $before]}] [string map {\\ {}} $after]]
    }
}
close $report
puts [format "metal eco: %d spare gates, %d nets changed, %d instances changed, %.3f%% of %d base cells" \
    [llength $used] [dict size $changed_nets] $changed_count $share $base_cells]

save_stage 5_route
