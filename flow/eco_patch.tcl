# ==============================================================================
# eco_patch.tcl : functional patch on the frozen routed layout
# ==============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl
source $flow_dir/scan.tcl

read_libraries {slow fast}
read_db $::env(FROZEN_DB)
set_dont_use $dont_use_cells
set_wire_values
set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_clock_layer-$max_clock_layer

set db [ord::get_db]
set block [ord::get_db_block]

# The fillers go, so that the new cells find free sites; the finish stage
# fills the rows again.
remove_fillers

# ==============================================================================
# Frozen layout
# ==============================================================================

# Every placed cell is locked, so that legalisation moves only the new ones.
set frozen_cells {}
foreach inst [$block getInsts] {
    dict set frozen_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
proc net_pins {net} {
    lsort [lmap iterm [$net getITerms] { format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]
}
set pins_before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set pins_before [$net getName] [net_pins $net]
}

# ==============================================================================
# Edits by name
# ==============================================================================

# Names of the synthesized netlist become database names: no leading
# backslash, and brackets escaped as the database keeps them.
proc db_name {name} {
    string map {[ \\[ ] \\]} [string trimleft $name \\]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco: no instance $name in the frozen layout"
    }
    return $inst
}

proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    return $iterm
}

proc new_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet [db_name $name]]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [db_name $name]]
    }
    return $net
}

# The net that a spec of the edits names: a new net, the net on a frozen
# cell's output, or an input port's net behind its buffer.
proc spec_net {kind args} {
    set block [ord::get_db_block]
    switch $kind {
        new {
            return [new_net [lindex $args 0]]
        }
        driver {
            # A synthesized buffer that the flow took out leaves its net, by
            # name, on the cell that drove it.
            set net_names [lassign $args name pin]
            set inst [$block findInst [db_name $name]]
            if {$inst ne "NULL"} {
                set net [[find_iterm $inst $pin] getNet]
                if {$net ne "NULL"} {
                    return $net
                }
            }
            foreach net_name $net_names {
                set net [$block findNet [db_name $net_name]]
                if {$net ne "NULL"} {
                    return $net
                }
            }
            error "eco: neither the output $name/$pin nor the nets $net_names are in the frozen layout"
        }
        port {
            set bterm [$block findBTerm [lindex $args 0]]
            if {$bterm eq "NULL"} {
                error "eco: no port [lindex $args 0]"
            }
            set net [$bterm getNet]
            set buffered [behind_port_buffer $net]
            if {$buffered ne ""} {
                return $buffered
            }
            return $net
        }
    }
    error "eco: unknown net kind $kind"
}

proc reconnect {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

set removed {}
set absent {}
set added {}
set rewired 0
set edits [open $::env(EDITS)]
set lines [split [read $edits] "\n"]
close $edits

# Cells and nets first, then their connections
foreach line $lines {
    if {$line eq "" || [string match "#*" $line]} continue
    set words [lrange $line 0 end]
    switch [lindex $words 0] {
        remove_cell {
            # A synthesized buffer may already be gone from the layout.
            set inst [$block findInst [db_name [lindex $words 1]]]
            if {$inst eq "NULL"} {
                lappend absent [lindex $words 1]
                continue
            }
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
        }
        add_cell {
            lassign $words - name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "eco: no master $master_name"
            }
            lappend added [odb::dbInst_create $block $master [db_name $name]]
        }
        add_flop {
            lassign $words - name master_name
            set twin [scan_twin $master_name]
            if {$twin eq ""} {
                error "eco: $name ($master_name) has no scan twin"
            }
            lappend added [odb::dbInst_create $block [$db findMaster $twin] [db_name $name]]
        }
    }
}
foreach line $lines {
    if {$line eq "" || [string match "#*" $line]} continue
    set words [lrange $line 0 end]
    switch [lindex $words 0] {
        drive {
            lassign $words - name pin net_name
            reconnect [find_iterm [find_inst $name] $pin] [new_net $net_name]
        }
    }
}
set siblings {}
foreach line $lines {
    if {$line eq "" || [string match "#*" $line]} continue
    set words [lrange $line 0 end]
    switch [lindex $words 0] {
        connect {
            lassign $words - name pin kind
            set iterm [find_iterm [find_inst $name] $pin]
            reconnect $iterm [spec_net $kind {*}[lrange $words 4 end]]
            incr rewired
        }
        sibling {
            lassign $words - name sibling
            dict lappend siblings [lindex $words 2] [find_inst $name]
        }
    }
}
puts "eco: [llength $removed] cells removed, [llength $absent] already absent, [llength $added] added, $rewired pins connected"

# ==============================================================================
# Added registers
# ==============================================================================

# Clock and scan enable come from the frozen register of the same clock and
# unit; each added register goes into that register's scan chain right after
# it, so the chain lengths grow by the registers added.
proc scan_successor {inst} {
    set net [[$inst findITerm QN] getNet]
    for {set depth 0} {$depth < 16} {incr depth} {
        set next ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
        }
        foreach bterm [$net getBTerms] {
            return $bterm
        }
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && [string match {BUF*} [$master getName]] || \
                [$iterm isInputSignal] && [string match {HB*} [$master getName]]} {
                foreach out [[$iterm getInst] getITerms] {
                    if {[$out isOutputSignal]} {
                        set next [$out getNet]
                    }
                }
            }
        }
        if {$next eq "" || $next eq "NULL"} break
        set net $next
    }
    error "eco: no scan successor found behind [$inst getName]"
}

set chain_inserts {}
dict for {sibling_name flops} $siblings {
    set sibling [find_inst $sibling_name]
    foreach flop [lreverse $flops] {
        reconnect [find_iterm $flop CLK] [[find_iterm $sibling CLK] getNet]
        reconnect [find_iterm $flop SE] [[find_iterm $sibling SE] getNet]
        set successor [scan_successor $sibling]
        set flop_out [[find_iterm $flop QN] getNet]
        if {$flop_out eq "NULL"} {
            set flop_out [new_net "[$flop getName]_scan"]
            [find_iterm $flop QN] connect $flop_out
        }
        if {[string match *dbBTerm* $successor]} {
            set old [$successor getNet]
            $successor disconnect
            $successor connect $flop_out
        } else {
            reconnect $successor $flop_out
        }
        reconnect [find_iterm $flop SI] [[find_iterm $sibling QN] getNet]
        lappend chain_inserts [$sibling getName] [$flop getName]
    }
}
puts "eco: [expr {[llength $chain_inserts] / 2}] registers stitched into the scan chains"

# ==============================================================================
# Dead logic
# ==============================================================================

# Buffers and gates that drove only removed logic go too.
set swept 0
for {set pass 0} {$pass < 32} {incr pass} {
    set dead {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        if {[string match {DFF*} [$master getName]] || [string match {SDF*} [$master getName]] || \
            [string match {ICG*} [$master getName]] || [string match {TAP*} [$master getName]]} continue
        set outputs 0
        set loads 0
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            incr outputs
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            incr loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        if {$outputs && !$loads} {
            lappend dead $inst
        }
    }
    if {![llength $dead]} break
    foreach inst $dead {
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
        incr swept
    }
}
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
puts "eco: $swept cells without loads removed"

# Every signal net with loads must have a driver after the edits.
set undriven {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set drivers [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        }
    }
    if {!$drivers} {
        lappend undriven [$net getName]
    }
}
if {[llength $undriven]} {
    error "eco: [llength $undriven] nets lost their driver, such as [lrange $undriven 0 4]"
}

# ==============================================================================
# Placement of the new cells
# ==============================================================================

# Each new cell starts at the centre of the placed pins it connects to, a few
# rounds so that chains of new cells follow their neighbours, and is then
# legalised into the free sites nearest that point.
proc pin_centre {inst} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} continue
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
            lassign [$other_inst getLocation] ox oy
            incr x $ox
            incr y $oy
            incr count
        }
    }
    if {!$count} {
        return ""
    }
    list [expr {$x / $count}] [expr {$y / $count}]
}

set placed_new {}
for {set round 0} {$round < 4} {incr round} {
    foreach inst $added {
        if {[catch {$inst getName}]} continue
        set centre [pin_centre $inst]
        if {$centre eq ""} continue
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
}
foreach inst $added {
    if {[catch {$inst getName}]} continue
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "eco: [$inst getName] has no placed neighbour"
    }
    lappend placed_new $inst
}
global_connect
detailed_placement -max_displacement {50 20}
check_placement

# ==============================================================================
# Clocks of the added registers
# ==============================================================================

# An added register first takes its unit's neighbour's clock net. Once it is
# placed, it moves to the leaf net of the nearest frozen register under the
# same clock root, at most two added registers a leaf, so that no leaf buffer
# takes more load than its slew allows.
proc clock_root {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return [$net getName]
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|CKINV|INV)} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    return [$net getName]
}

set roots {}
set leaves {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || ![dict exists $frozen_cells [$inst getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL"} continue
    set name [$net getName]
    if {![dict exists $roots $name]} {
        dict set roots $name [clock_root $net]
    }
    lassign [$inst getLocation] x y
    dict lappend leaves [dict get $roots $name] [list $x $y $net]
}
set added_on {}
set moved_clocks 0
foreach {sibling_name flop_name} $chain_inserts {
    set flop [$block findInst $flop_name]
    set root [clock_root [[$flop findITerm CLK] getNet]]
    lassign [$flop getLocation] fx fy
    set best ""
    foreach candidate [dict get $leaves $root] {
        lassign $candidate x y net
        set name [$net getName]
        if {[dict exists $added_on $name] && [dict get $added_on $name] >= 2} continue
        set distance [expr {abs($x - $fx) + abs($y - $fy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    if {$best eq ""} {
        error "eco: no clock leaf with room for $flop_name"
    }
    set net [lindex $best 1]
    dict incr added_on [$net getName]
    if {[[$flop findITerm CLK] getNet] ne $net} {
        reconnect [$flop findITerm CLK] $net
        incr moved_clocks
    }
}
puts "eco: [expr {[llength $chain_inserts] / 2}] added registers on [dict size $added_on] clock leaves, $moved_clocks moved from their neighbour's"

# ==============================================================================
# Repair
# ==============================================================================

# The new cones come from synthesis unsized and placed among frozen cells, so
# slew and setup are repaired on global-route parasitics before any wire is
# drawn. Hold waits for the repair stage on extracted parasitics, which pads
# only the ends that miss: on these estimates the frozen design's narrow hold
# ends would take some 1,600 buffers that it does not need. The frozen cells
# stay locked, so only new and repair cells are legalised.
global_route -congestion_iterations 100 -congestion_report_file $reports_dir/eco_patch_congestion.rpt
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_case_analysis 0 [get_ports $scan_enable_port]
puts [format "eco: setup %7.1f ps at slow before repair" [worst_slack -max -scene slow]]

global_route -start_incremental
unset_case_analysis [get_ports $scan_enable_port]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin $setup_margin

detailed_placement -max_displacement {50 20}
check_placement
global_connect
global_route -end_incremental -congestion_iterations 100 -congestion_report_file $reports_dir/eco_patch_congestion_repaired.rpt
estimate_parasitics -global_routing
puts [format "eco: setup %7.1f ps at slow, hold %7.1f ps at slow and %7.1f ps at fast after repair" \
    [worst_slack -max -scene slow] [worst_slack -min -scene slow] [worst_slack -min -scene fast]]

# ==============================================================================
# Changed instances
# ==============================================================================

# Counted against the frozen layout's standard cells without taps and
# fillers (macros aside): a cell
# is added or removed by name, resized when its master changed, and moved
# when its place or orientation changed.
set counted {}
dict for {name entry} $frozen_cells {
    set master [$db findMaster [lindex $entry 0]]
    if {[lindex $entry 0] ne $tap_cell && [lindex $entry 0] ni $filler_cells && ![$master isBlock]} {
        dict set counted $name $entry
    }
}
set cells_added 0
set cells_resized 0
set cells_moved 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $tap_cell || $master in $filler_cells || [[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![dict exists $counted $name]} {
        incr cells_added
        continue
    }
    set before [dict get $counted $name]
    if {[lindex $before 0] ne $master} {
        incr cells_resized
    }
    if {[lrange $before 1 3] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
        incr cells_moved
    }
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
set cells_removed 0
dict for {name entry} $counted {
    if {[$block findInst $name] eq "NULL"} {
        incr cells_removed
    }
}
set changed_total [expr {$cells_added + $cells_removed + $cells_resized + $cells_moved}]
set changed_report [open $reports_dir/eco_changed_instances.rpt w]
puts $changed_report [format "frozen instances   %6d  standard cells without taps and fillers" [dict size $counted]]
puts $changed_report [format "added              %6d" $cells_added]
puts $changed_report [format "removed            %6d" $cells_removed]
puts $changed_report [format "resized            %6d" $cells_resized]
puts $changed_report [format "moved              %6d" $cells_moved]
puts $changed_report [format "changed            %6d  %.2f%%" $changed_total [expr {100.0 * $changed_total / [dict size $counted]}]]
close $changed_report
puts [format "eco: %d cells added, %d removed, %d resized, %d moved: %.2f%% of %d" $cells_added $cells_removed \
    $cells_resized $cells_moved [expr {100.0 * $changed_total / [dict size $counted]}] [dict size $counted]]

# ==============================================================================
# Routing of the changed nets
# ==============================================================================

# A net is routed again when its pins changed or a cell on it is new, was
# resized or moved; its old wires go first.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $frozen_cells $name] &&
        [dict get $frozen_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] $net
        }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
        dict set changed $name $net
    }
}
puts "eco: [dict size $changed] nets changed"
foreach net [dict values $changed] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set drc_report $reports_dir/eco_patch_drc.rpt
set route_options [list -bottom_routing_layer $min_signal_layer -top_routing_layer $max_signal_layer \
    -output_drc $drc_report -verbose 1]
set markers 1
for {set pass 1} {$markers > 0 && $pass <= 3} {incr pass} {
    detailed_route {*}$route_options
    set markers [route_markers $drc_report]
    puts "eco: $markers markers after routing pass $pass"
}
if {$markers} {
    error "the routing of the patched nets did not close: $markers markers in $drc_report"
}
set antennas [check_antennas -report_file $reports_dir/eco_patch_antennas.rpt]
puts "eco: $antennas nets break the antenna rules"

# ==============================================================================
# Results
# ==============================================================================

# The scan chain report of the frozen layout, with the added registers after
# the register whose chain they joined.
set inserts {}
foreach {sibling flop} $chain_inserts {
    dict lappend inserts $sibling $flop
}
set source [open $::env(FROZEN_CHAINS)]
set lines [split [read $source] "\n"]
close $source
set chains {}
set chain ""
foreach line $lines {
    if {[regexp {^chain\s+(\d+)\s+(\S+)} $line -> number clock]} {
        set chain $number
        dict set chains $chain clock $clock
        dict set chains $chain flops {}
    } elseif {$chain ne "" && [string trim $line] ne ""} {
        set flop [string trim $line]
        dict with chains $chain { lappend flops $flop }
        if {[dict exists $inserts $flop]} {
            foreach added_flop [lreverse [dict get $inserts $flop]] {
                dict with chains $chain { lappend flops $added_flop }
            }
        }
    }
}
set report [open $reports_dir/scan_chains.rpt w]
dict for {chain entry} $chains {
    set flops [dict get $entry flops]
    puts $report [format "chain %2d  %-9s %5d flops  first %s  last %s" $chain [dict get $entry clock] \
        [llength $flops] [lindex $flops 0] [lindex $flops end]]
    foreach flop $flops {
        puts $report "    $flop"
    }
}
close $report

check_macros
check_supply_pins
save_stage 5_route
