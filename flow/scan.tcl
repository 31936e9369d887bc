# ==============================================================================
# scan.tcl : scan flop swap and chain stitching by location
# ==============================================================================

# ==============================================================================
# Swap
# ==============================================================================

# DFFHQNxN and DFFLQNxN have the scan twins SDFHxN and SDFLxN of the same Vt,
# with the same QN output. Flops without a twin (asynchronous reset) stay
# plain and off the chains.
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive suffix]} {
        return SDF${edge}x${drive}_$suffix
    }
    return ""
}

proc swap_scan_flops {} {
    global scan_enable_port
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable [$block findNet $scan_enable_port]
    if {$enable eq "NULL"} {
        error "no net $scan_enable_port to drive the scan enables"
    }
    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![string match DFF* $master_name]} continue
        set twin [scan_twin $master_name]
        if {$twin eq ""} {
            lappend kept "[$inst getName] ($master_name)"
            continue
        }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable
        incr swapped
    }
    puts "scan swap: $swapped flops swapped, [llength $kept] kept without a twin"
    foreach entry $kept {
        puts "  kept off the chains: $entry"
    }

    # Clock gates that synthesis adds have their test pin tied low, which
    # would stop their flops in shift; they take the scan enable as the
    # RTL's gates do, and a tie cell left without loads goes.
    set gates 0
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set test_pin [$inst findITerm SE]
        set old_net [$test_pin getNet]
        if {$old_net eq $enable} continue
        $test_pin disconnect
        $test_pin connect $enable
        incr gates
        if {$old_net eq "NULL"} continue
        set loads 0
        foreach iterm [$old_net getITerms] {
            if {![$iterm isOutputSignal]} {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
            foreach iterm [$old_net getITerms] {
                set tie [$iterm getInst]
                if {[string match TIE* [[$tie getMaster] getName]]} {
                    odb::dbInst_destroy $tie
                }
            }
            odb::dbNet_destroy $old_net
        }
    }
    if {$gates > 0} {
        puts "scan swap: $gates clock gates given the scan enable"
    }
    return $swapped
}

# ==============================================================================
# Clock domains
# ==============================================================================

# Follows a clock pin back through buffers, inverters and clock gates to its
# port, and returns the port name.
proc clock_source {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            set iterm [$inst findITerm CLK]
        } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
            set iterm [$inst findITerm A]
        } else {
            return ""
        }
    }
    return ""
}

# Returns the scan flops in the fan-in of an input pin, up to a few gates back.
# Flops without a twin (the reset synchronisers) are left out, because every
# synchronously reset flop reads them.
proc fanin_flops {iterm {levels 4}} {
    set found {}
    set frontier [list $iterm]
    for {set level 0} {$level < $levels && [llength $frontier]} {incr level} {
        set next {}
        foreach pin $frontier {
            set net [$pin getNet]
            if {$net eq "NULL"} continue
            foreach candidate [$net getITerms] {
                if {![$candidate isOutputSignal]} continue
                set inst [$candidate getInst]
                set master_name [[$inst getMaster] getName]
                if {[string match SDF* $master_name]} {
                    lappend found $inst
                } elseif {![regexp {^(DFF|ASYNC|ICG|DHL|DLL|fake)} $master_name]} {
                    foreach input [$inst getITerms] {
                        if {[$input isInputSignal]} {
                            lappend next $input
                        }
                    }
                }
            }
        }
        set frontier $next
    }
    return [lsort -unique $found]
}

# ==============================================================================
# Stitching
# ==============================================================================

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Up one half of a strip and down the other, so that both ends of the chain
# lie near the south edge, where its ports are. An item is {inst x y} with
# the centre of its group, if any, after it; flops of one group follow each
# other, ordered by the group's centre.
proc order_strip {items} {
    set keyed [lmap item $items {
        lassign $item inst x y group_x group_y
        if {$group_x eq ""} {
            list $inst $x $y $x $y
        } else {
            set item
        }
    }]
    set by_x [lsort -integer -index 3 $keyed]
    set half [expr {[llength $by_x] / 2}]
    set rising [lsort -integer -index 4 [lsort -integer -index 2 [lrange $by_x 0 $half-1]]]
    set falling [lsort -integer -decreasing -index 4 [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]]
    concat $rising $falling
}

# The net behind the buffer of an input port, or the port's own net.
proc behind_port_buffer {net} {
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]] && [[[lindex $loads 0] getMTerm] getName] eq "A"} {
            set inner [[$inst findITerm Y] getNet]
            if {$inner ne "NULL"} {
                return $inner
            }
        }
    }
    return $net
}

# The buffer that drives an output port's net and nothing else, or "".
proc port_buffer_of {net} {
    if {$net eq "NULL" || [llength [$net getITerms]] != 1} {
        return ""
    }
    set iterm [lindex [$net getITerms] 0]
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "Y"} {
        return $inst
    }
    return ""
}

# Takes the standing chains apart: scan inputs and scan_out ports leave their
# nets, and nets that only carried the chain go.
proc disconnect_scan_chains {} {
    global scan_port_out
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        if {![string match "$scan_port_out\\\[*" [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
        set port_buffer [port_buffer_of [$bterm getNet]]
        if {$port_buffer ne ""} {
            [$port_buffer findITerm A] disconnect
        } else {
            $bterm disconnect
        }
    }
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        set iterm [$inst findITerm SI]
        if {[$iterm getNet] ne "NULL"} {
            $iterm disconnect
        }
    }
    foreach net [$block getNets] {
        if {[string match *_scan [$net getName]] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
            [lindex [$net getITerms] 0] disconnect
            odb::dbNet_destroy $net
        }
    }
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# Chains 0 to N-2 take the clk_core flops in vertical strips from west to
# east; chain N-1 takes the clk_reg flops. A synchroniser's first stage is
# followed by its own second stage, so no chain ends on a first stage and no
# first stage feeds another flop. Once the clock tree stands, the flops that
# share a leaf of the tree are kept together (by_leaf 1), which leaves most
# shift paths without clock skew.
proc stitch_scan_chains {report_file {by_leaf 0}} {
    global scan_chains scan_port_in scan_port_out scan_strips_by_leaf
    set block [ord::get_db_block]

    set domain_flops [dict create clk_core {} clk_reg {}]
    set domain_of [dict create]
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![string match SDF* $master_name]} continue
        if {[string match SDFL* $master_name]} {
            error "falling-edge scan flop [$inst getName] needs a place of its own at the head of a chain"
        }
        set source [clock_source [$inst findITerm CLK]]
        if {![dict exists $domain_flops $source]} {
            error "scan flop [$inst getName] has clock source '$source'"
        }
        dict lappend domain_flops $source $inst
        dict set domain_of [$inst getName] $source
    }

    # Synchroniser pairs: a first stage reads scan flops of the other domain
    # only; its second stage reads the first stage only.
    set second_of [dict create]
    set is_second [dict create]
    set cones [dict create]
    dict for {domain flops} $domain_flops {
        foreach inst $flops {
            set sources [fanin_flops [$inst findITerm D]]
            dict set cones [$inst getName] $sources
            if {![llength $sources]} continue
            set foreign 1
            foreach source $sources {
                if {[dict get $domain_of [$source getName]] eq $domain} {
                    set foreign 0
                }
            }
            if {$foreign} {
                dict set second_of [$inst getName] ""
            }
        }
    }
    dict for {domain flops} $domain_flops {
        foreach inst $flops {
            set sources [dict get $cones [$inst getName]]
            if {[llength $sources] != 1} continue
            set first_name [[lindex $sources 0] getName]
            if {[dict exists $second_of $first_name] && [dict get $second_of $first_name] eq ""} {
                dict set second_of $first_name $inst
                dict set is_second [$inst getName] 1
            }
        }
    }

    # Leaf groups: the net on each flop's clock pin and the centre of its flops.
    set group_of [dict create]
    set centres [dict create]
    if {$by_leaf} {
        set sums [dict create]
        foreach inst [concat {*}[dict values $domain_flops]] {
            set leaf [[[$inst findITerm CLK] getNet] getName]
            dict set group_of [$inst getName] $leaf
            lassign [inst_centre $inst] x y
            if {[dict exists $sums $leaf]} {
                lassign [dict get $sums $leaf] sum_x sum_y count
                dict set sums $leaf [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
            } else {
                dict set sums $leaf [list $x $y 1]
            }
        }
        dict for {leaf sum} $sums {
            lassign $sum sum_x sum_y count
            dict set centres $leaf [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
        disconnect_scan_chains
    }
    proc scan_item {inst group_of centres} {
        set item [list $inst {*}[inst_centre $inst]]
        if {[dict exists $group_of [$inst getName]]} {
            lappend item {*}[dict get $centres [dict get $group_of [$inst getName]]]
        }
        return $item
    }

    set core_chains [expr {$scan_chains - 1}]
    set chains {}
    set items {}
    foreach inst [dict get $domain_flops clk_core] {
        if {[dict exists $is_second [$inst getName]]} continue
        lappend items [scan_item $inst $group_of $centres]
    }

    # Strips cut by flop position split every leaf that straddles a strip
    # edge over two chains, and each piece costs a shift path across leaves.
    # A level may cut them by leaf centre, so that a leaf stays in one chain.
    if {$by_leaf && $scan_strips_by_leaf} {
        set items [lsort -integer -index 3 [lsort -integer -index 1 $items]]
    } else {
        set items [lsort -integer -index 1 $items]
    }
    set count [llength $items]
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set first [expr {$chain * $count / $core_chains}]
        set last [expr {($chain + 1) * $count / $core_chains - 1}]
        lappend chains [order_strip [lrange $items $first $last]]
    }
    set items {}
    foreach inst [dict get $domain_flops clk_reg] {
        if {[dict exists $is_second [$inst getName]]} continue
        lappend items [scan_item $inst $group_of $centres]
    }
    lappend chains [order_strip $items]

    set report [open $report_file w]
    set chain 0
    foreach ordered $chains {
        set flops {}
        foreach item $ordered {
            set inst [lindex $item 0]
            lappend flops $inst
            set name [$inst getName]
            if {[dict exists $second_of $name] && [dict get $second_of $name] ne ""} {
                lappend flops [dict get $second_of $name]
            }
        }
        if {![llength $flops]} {
            error "scan chain $chain has no flops"
        }
        if {[dict exists $second_of [[lindex $flops end] getName]] && [llength $flops] > 1} {
            set flops [linsert [lrange $flops 0 end-1] end-1 [lindex $flops end]]
        }
        if {[dict exists $second_of [[lindex $flops end] getName]]} {
            error "scan chain $chain would end on the synchroniser stage [[lindex $flops end] getName]"
        }

        set scan_in [$block findBTerm "$scan_port_in\[$chain\]"]
        set scan_out [$block findBTerm "$scan_port_out\[$chain\]"]
        set net [$scan_in getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "$scan_port_in\[$chain\]"]
            $scan_in connect $net
        }
        set net [behind_port_buffer $net]
        foreach inst $flops {
            [$inst findITerm SI] connect $net
            set net [output_net $inst]
        }

        # scan_out is tied low in the RTL: the tie cell goes and the port
        # joins the last flop's output net. A port that already has its
        # buffer keeps it, and the buffer takes the last flop instead.
        set old [$scan_out getNet]
        set port_buffer [port_buffer_of $old]
        if {$port_buffer ne ""} {
            [$port_buffer findITerm A] connect $net
        } elseif {$old ne "NULL"} {
            $scan_out disconnect
            foreach iterm [$old getITerms] {
                set inst [$iterm getInst]
                if {[string match TIE* [[$inst getMaster] getName]]} {
                    odb::dbInst_destroy $inst
                }
            }
            if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
                odb::dbNet_destroy $old
            }
        }
        if {$port_buffer eq ""} {
            $scan_out connect $net
        }

        set last [lindex $flops end]
        puts $report [format "chain %2d  %-8s %5d flops  first %s  last %s" $chain \
            [dict get $domain_of [[lindex $flops 0] getName]] [llength $flops] \
            [[lindex $flops 0] getName] [$last getName]]
        foreach inst $flops {
            puts $report "    [$inst getName]"
        }
        incr chain
    }
    close $report
    set pairs [llength [lsearch -all -not [dict values $second_of] {}]]
    puts "scan stitch: $chain chains, $pairs synchroniser pairs kept together, [dict size $second_of] crossing receivers kept off chain ends"
}
