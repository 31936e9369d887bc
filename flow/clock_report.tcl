# ==============================================================================
# clock_report.tcl : insertion delay, port register skew and clock slew
# ==============================================================================

# Clock latency of a register clock pin at one corner, midway between its
# early and late rising arrivals, or "" where the clock does not reach it.
proc clock_latency {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (-?\[0-9.\]+):(-?\[0-9.\]+)" $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

# Whether a clock pin is reached through a clock gate.
proc behind_gate {inst} {
    set iterm [$inst findITerm CLK]
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            return 0
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[[$candidate getMTerm] getIoType] eq "OUTPUT"} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} {
            return 0
        }
    }
    return 0
}

# The register behind a west or east port, through port buffers, inverters
# and delay cells, of any flop type, or "".
proc port_register {bterm} {
    set net [$bterm getNet]
    set forward [expr {[$bterm getIoType] eq "INPUT"}]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(SDF|DFF)} $master] && $pin eq ($forward ? "D" : "QN")} {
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

# The registers on the paths of the west and east ports, by instance name:
# those that an input reaches and those that reach an output, through any
# logic, as sign-off counts them. Flops end the walk, and macros and clock
# gates are not followed.
proc port_registers {} {
    set found {}
    set seen {}
    set frontier {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {![regexp {^(fdi|fab)_} [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        lappend frontier [list [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT"}]]
    }
    while {[llength $frontier]} {
        set next {}
        foreach entry $frontier {
            lassign $entry net forward
            if {[dict exists $seen "[$net getName] $forward"]} continue
            dict set seen "[$net getName] $forward" 1
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [$inst getMaster]
                set output [expr {[[$iterm getMTerm] getIoType] eq "OUTPUT"}]
                if {$forward == $output} continue
                if {[regexp {^(SDF|DFF)} [$master getName]]} {
                    dict set found [$inst getName] $inst
                    continue
                }
                if {[$master isBlock] || [string match ICG* [$master getName]]} continue
                foreach other [$inst getITerms] {
                    set other_output [expr {[[$other getMTerm] getIoType] eq "OUTPUT"}]
                    if {$other_output != $forward || [$other getNet] eq "NULL"} continue
                    if {[[$other getMTerm] getSigType] in {POWER GROUND}} continue
                    lappend next [list [$other getNet] $forward]
                }
            }
        }
        set frontier $next
    }
    return $found
}

# Writes the clock report of a stage with a built tree and returns its
# summary lines as {key value} pairs.
proc report_clocks {file corners} {
    set block [ord::get_db_block]
    set ports [port_registers]
    set summary {}
    set report [open $file w]
    puts $report [format "%-9s %-6s %7s %9s %9s %9s %9s %9s %6s %9s %9s %9s" \
        clock corner sinks min_ps mean_ps max_ps skew_ps port_off_ps over30 gated_ps free_ps macro_off]
    foreach clock {clk_core clk_reg} {
        set pins {}
        foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
            set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
            lappend pins $pin $inst
        }
        foreach corner $corners {
            set latencies {}
            set port_offsets {}
            set gated {}
            set free {}
            foreach {pin inst} $pins {
                set latency [clock_latency [get_full_name $pin] $clock $corner]
                if {$latency eq ""} continue
                lappend latencies $latency
                dict set by_name [$inst getName] $latency
                if {[behind_gate $inst]} {
                    lappend gated $latency
                } else {
                    lappend free $latency
                }
            }
            if {![llength $latencies]} {
                error "no register of $clock has a clock arrival at corner $corner"
            }
            set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
            set worst_port 0.0
            set over 0
            dict for {name value} $by_name {
                if {![dict exists $ports $name]} continue
                set offset [expr {abs($value - $mean)}]
                set worst_port [expr {max($worst_port, $offset)}]
                if {$offset > 30.0} {
                    incr over
                }
            }
            set macro_offset 0.0
            foreach inst [block_instances] {
                foreach pin_name {clk wclk rclk} {
                    set pin [get_pins -quiet "[$inst getName]/$pin_name"]
                    if {![llength $pin]} continue
                    set latency [clock_latency [get_full_name $pin] $clock $corner]
                    if {$latency ne ""} {
                        set macro_offset [expr {max($macro_offset, abs($latency - $mean))}]
                    }
                }
            }
            set gated_mean [expr {[llength $gated] ? [tcl::mathop::+ {*}$gated] / [llength $gated] : 0}]
            set free_mean [expr {[llength $free] ? [tcl::mathop::+ {*}$free] / [llength $free] : 0}]
            set low [tcl::mathfunc::min {*}$latencies]
            set high [tcl::mathfunc::max {*}$latencies]
            puts $report [format "%-9s %-6s %7d %9.1f %9.1f %9.1f %9.1f %9.1f %6d %9.1f %9.1f %9.1f" \
                $clock $corner [llength $latencies] $low $mean $high [expr {$high - $low}] \
                $worst_port $over $gated_mean $free_mean $macro_offset]
            lappend summary ${clock}_${corner}_insertion_ps $mean ${clock}_${corner}_skew_ps [expr {$high - $low}] \
                ${clock}_${corner}_port_offset_ps $worst_port ${clock}_${corner}_macro_offset_ps $macro_offset
            unset -nocomplain by_name
        }
    }

    # Slew at the register clock pins, the worst over the loaded corners.
    set worst_slew 0.0
    foreach pin [all_registers -clock_pins] {
        foreach edge {slew_max_rise slew_max_fall} {
            set worst_slew [expr {max($worst_slew, [get_property $pin $edge])}]
        }
    }
    puts $report [format "\nclock pin slew, worst at the loaded corners: %.1f ps" $worst_slew]
    lappend summary clock_pin_slew_ps $worst_slew
    close $report
    return $summary
}

# Depth and cells of the scan_en buffer tree and the worst slew at its loads.
proc report_scan_enable {port} {
    set block [ord::get_db_block]
    set frontier [list [[$block findBTerm $port] getNet]]
    set depth 0
    set buffers 0
    set loads 0
    while {[llength $frontier]} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
                set inst [$iterm getInst]
                if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                    incr buffers
                    lappend next [[$inst findITerm Y] getNet]
                } else {
                    incr loads
                }
            }
        }
        if {[llength $next]} {
            incr depth
        }
        set frontier $next
    }
    set worst 0.0
    foreach pin [get_pins -hierarchical */SE] {
        foreach edge {slew_max_rise slew_max_fall} {
            set worst [expr {max($worst, [get_property $pin $edge])}]
        }
    }
    list scan_enable_levels $depth scan_enable_buffers $buffers scan_enable_loads $loads scan_enable_slew_ps $worst
}
