# ==============================================================================
# common.tcl : procedures shared by the layout stages
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

# A level other than the frozen one names its own settings, which follow
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
    source $::env(LEVEL_SETTINGS)
}

set results_dir $::env(FLOW_RESULTS)
set reports_dir $results_dir/reports
file mkdir $reports_dir

# ==============================================================================
# Kit and design
# ==============================================================================

# Setup is repaired at the slow corner and hold at both, so the stages from
# the clock tree on load the fast libraries as a second corner.
proc read_libraries {{corners slow}} {
    global slow_libs fast_libs
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [set ${corner}_libs] {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_kit {} {
    global tech_lef cell_lefs macro_masters platform_dir
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
    read_libraries
}

proc read_stage {stage {corners slow}} {
    global results_dir dont_use_cells
    read_libraries $corners
    read_db $results_dir/$stage.odb
    set_dont_use $dont_use_cells
}

proc set_wire_values {} {
    global platform_dir
    source $platform_dir/setRC.tcl

    # The platform gives the mesh layers no resistance, which stops the
    # grid analysis; these are the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

# ==============================================================================
# Tool hooks
# ==============================================================================

# Steps that differ between place-and-route tools stand in the folder that
# FLOW_HOOKS names, one file a step. Without it only the plain commands run.
proc run_hook {name} {
    if {![info exists ::env(FLOW_HOOKS)]} {
        return 0
    }
    set hook [file join $::env(FLOW_HOOKS) $name.tcl]
    if {![file exists $hook]} {
        return 0
    }
    uplevel #0 [list source $hook]
    return 1
}

# Steps of a level beyond the released flow, by stage. A level's settings may
# list scripts under a stage name in level_steps; other levels run none.
proc run_level_steps {stage} {
    if {![info exists ::level_steps] || ![dict exists $::level_steps $stage]} {
        return
    }
    foreach script [dict get $::level_steps $stage] {
        uplevel #0 [list source [file join $::flow_dir $script]]
    }
}

# ==============================================================================
# Constraints
# ==============================================================================

# Every name or pattern of an object query in the constraints must find
# something: one that matches nothing stops the stage instead of leaving a
# constraint out.
proc read_constraints {sdc_file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::strict_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [::strict_QUERY {*}$args]
            set patterns [lindex $args end]
            set options [lrange $args 0 end-1]
            if {[llength $args] == 0 || [string match -* $patterns] || [lindex $options end] in {-filter -of_objects}} {
                set patterns {}
            }
            if {"-quiet" in $args || "-of_objects" in $args} {
                set patterns {}
            }
            foreach pattern $patterns {
                if {[llength [::strict_QUERY {*}$options $pattern]] == 0} {
                    error "constraint query 'QUERY $pattern' matches nothing"
                }
            }
            if {[llength $found] == 0 && "-quiet" ni $args} {
                error "constraint query 'QUERY $args' matches nothing"
            }
            return $found
        }]
    }
    set failed [catch {read_sdc $sdc_file} message]
    foreach query $queries {
        rename ::$query {}
        rename ::strict_$query ::$query
    }
    if {$failed} {
        error "reading $sdc_file: $message"
    }
}

proc unloaded_input {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getIoType] ne "INPUT"} {
        return 0
    }
    set net [$bterm getNet]
    expr {$net eq "NULL" || [llength [$net getITerms]] == 0}
}

# Unconstrained endpoints, unclocked registers and ports without a delay stop
# the stage, but for the asynchronous inputs, which have a bound instead of a
# delay. Each kind is listed in the report.
proc check_constraints {report_name} {
    global reports_dir asynchronous_inputs
    set report $reports_dir/$report_name
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay \
        -no_output_delay -multiple_clock -loops -generated_clocks > $report
    set faults {}
    set heading ""
    set items {}
    set channel [open $report]
    foreach line [concat [split [read $channel] "\n"] {"Warning: end"}] {
        if {[string match "Warning:*" $line]} {
            if {$heading ne ""} {
                if {[string match "*missing set_input_delay*" $heading]} {
                    set items [lmap item $items { if {$item in $asynchronous_inputs} continue; set item }]
                }
                # Once its delay has a reference pin, an input that drives
                # nothing (the byte offset of reg_addr) is listed as an
                # endpoint; it ends no path, so it is dropped here.
                if {[string match "*unconstrained endpoints*" $heading]} {
                    set items [lmap item $items { if {[unloaded_input $item]} continue; set item }]
                }
                if {[llength $items]} {
                    lappend faults "$heading [lrange $items 0 4]"
                }
            }
            set heading $line
            set items {}
        } elseif {[string trim $line] ne ""} {
            lappend items [string trim $line]
        }
    }
    close $channel
    if {[llength $faults]} {
        error "constraint check failed ($report):\n[join $faults \n]"
    }
    puts "constraint check: clean"
}

# ==============================================================================
# Legality
# ==============================================================================

proc block_instances {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return $found
}

# Bottom edges at which the pins of a macro lie on the tracks of their layer,
# as {origin step} in database units. The router reaches no pin off its track.
proc macro_track_grid {master} {
    set block [ord::get_db_block]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set tracks [[$block findTrackGrid [$box getTechLayer]] getGridY]
                set step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
                set centre [expr {([$box yMin] + [$box yMax]) / 2}]
                return [list [expr {([lindex $tracks 0] - $centre) % $step}] $step]
            }
        }
    }
    error "macro [$master getName] has no signal pin"
}

# Signal pins of a placed macro whose centre lies off the tracks of its layer.
proc pins_off_track {inst} {
    set block [ord::get_db_block]
    lassign [$inst getLocation] x y
    set found {}
    foreach mterm [[$inst getMaster] getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set tracks [[$block findTrackGrid [$box getTechLayer]] getGridY]
                set step [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
                set centre [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
                if {($centre - [lindex $tracks 0]) % $step} {
                    lappend found [$mterm getName]
                }
            }
        }
    }
    return $found
}

# A macro must lie inside the core, on the site grid in x with its pins on
# their tracks, unrotated, and apart from every other macro.
proc check_macros {} {
    global site_width
    set block [ord::get_db_block]
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set site_dbu [expr {round($site_width * $dbu)}]
    set faults {}
    set boxes {}
    foreach inst [block_instances] {
        set name [$inst getName]
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend faults "$name is not fixed ([$inst getPlacementStatus])"
        }
        if {[$inst getOrient] ni {R0 MY}} {
            lappend faults "$name is turned ([$inst getOrient])"
        }
        if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
            lappend faults "$name lies outside the core"
        }
        if {($x0 - [$core xMin]) % $site_dbu} {
            lappend faults "$name is off the site grid at x [expr {$x0 / double($dbu)}]"
        }
        set off_track [pins_off_track $inst]
        if {[llength $off_track]} {
            lappend faults "$name has [llength $off_track] pins off their tracks, such as [lindex $off_track 0]"
        }
        foreach {other ox0 oy0 ox1 oy1} $boxes {
            if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
                lappend faults "$name overlaps $other"
            }
        }
        lappend boxes $name $x0 $y0 $x1 $y1
    }
    if {[llength $faults]} {
        error "illegal macro placement:\n[join $faults \n]"
    }
    puts "macro check: [llength [block_instances]] macros legal"
}

# Every supply pin of every instance must be on a supply net.
proc check_supply_pins {} {
    set faults {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} continue
            set iterm [$inst findITerm [$mterm getName]]
            set net [$iterm getNet]
            if {$net eq "NULL" || $net eq "" || [$net getSigType] ne [$mterm getSigType]} {
                lappend faults "[$inst getName]/[$mterm getName]"
            }
        }
    }
    if {[llength $faults]} {
        error "[llength $faults] supply pins are not connected, first: [lrange $faults 0 9]"
    }
    foreach net {VDD VSS} {
        check_power_grid -net $net -error_file $::reports_dir/grid_$net.rpt
    }
    puts "supply check: every supply pin connected"
}

# ==============================================================================
# Port flops
# ==============================================================================

# The scan flop behind a port, through port buffers, inverters and hold
# delay cells, or "". An input is followed from driver to load, an output
# from load to driver.
proc port_flop {bterm} {
    set net [$bterm getNet]
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[string match SDF* $master] && $pin eq ($forward ? "D" : "QN")} {
                return $inst
            }
            if {![regexp {^(BUF|INV|CKINV|HB)} $master]} continue
            if {$forward && $pin eq "A"} {
                set next [[$inst findITerm Y] getNet]
            } elseif {!$forward && $pin eq "Y"} {
                set next [[$inst findITerm A] getNet]
            }
        }
        set net $next
    }
    return ""
}

# ==============================================================================
# Results
# ==============================================================================

# The netlist leaves out taps and fillers, which have no logic.
proc save_stage {stage} {
    global results_dir tap_cell filler_cells
    write_db $results_dir/$stage.odb
    write_def $results_dir/$stage.def
    write_verilog -remove_cells [concat $tap_cell $filler_cells] $results_dir/$stage.v
}

# Markers in a report of the router, which must exist.
proc route_markers {file} {
    if {![file exists $file]} {
        error "the router wrote no marker report $file"
    }
    set channel [open $file]
    set count [regexp -all {violation type:} [read $channel]]
    close $channel
    return $count
}

# Extraction as sign-off does it, with the kit's rules and with the via
# resistances of the wire values, which the rules lack. It changes the
# database, so a stage saves its results before it.
proc extract_routed {spef} {
    global platform_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
}
