# ==============================================================================
# pdn.tcl : power grid of rails, straps, mesh and bump feed
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Bump array
# ==============================================================================

# The micro-bumps sit on a 40 um array, centred on the die and as large as
# the die holds whole, with the rails alternating like a chequerboard. The
# mesh follows the array: every pad centre lies a quarter of the mesh pitch
# (1.67 um) from a strap of each rail in both directions, so three M8 and
# three M9 straps of its own rail run under each 20 um pad.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [[ord::get_db_block] getDieArea]
set die_x [expr {[$die dx] / double($dbu)}]
set die_y [expr {[$die dy] / double($dbu)}]
set columns [expr {int(floor(($die_x - $bump_pad) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_y - $bump_pad) / $bump_pitch)) + 1}]
set x0 [expr {$die_x / 2 - ($columns - 1) * $bump_pitch / 2}]
set y0 [expr {$die_y / 2 - ($rows - 1) * $bump_pitch / 2}]

# Offsets of the first (VSS) strap from the core edge; VDD follows half a
# pitch later.
proc strap_offset {centre margin pitch} {
    expr {fmod($centre - $pitch / 4 - $margin + 100 * $pitch, $pitch)}
}
set mesh_offset_x [strap_offset $x0 $core_margin_x $mesh_pitch]
set mesh_offset_y [strap_offset $y0 $core_margin_y $mesh_pitch]
set m7_offset [strap_offset $x0 $core_margin_x $m7_pitch]

# ==============================================================================
# Core grid
# ==============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.513

# One pair of M5 straps runs down every macro channel, so that the rails of
# the row pieces between two macros reach a strap wherever the columns fall.
foreach channel $macro_channels {
    lassign $channel left right
    set middle [expr {($left + $right) / 2 - $core_margin_x - $m5_width - $m5_spacing / 2}]
    add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
        -pitch $core_width -offset $middle -number_of_straps 1
}

# Each macro column has a pair of wide M5 straps and a pair of M7 straps down
# its middle, which take the supply stripes of every macro in the column.
# With the thin core straps alone, the current of a tracker bank (8 x 34 um)
# reached the mesh with over 7% of drop at the kit's placeholder macro power.
# Each pair stands in the gap between the regular straps of its layer that
# lies nearest to the column's middle, since a strap that touches one of
# another net is dropped.
proc pair_offset {middle first pitch width spacing} {
    global core_margin_x
    set gap [expr {$first + $pitch / 2 + round(($middle - $first - $pitch / 2) / $pitch) * $pitch}]
    expr {$gap - ($width + $spacing) / 2 - $core_margin_x}
}
set m5_first [expr {$core_margin_x + $m5_offset + ($m5_width + $m5_spacing) / 2}]
set m7_first [expr {$core_margin_x + $m7_offset}]
foreach span $macro_spans {
    lassign $span left right
    set middle [expr {($left + $right) / 2}]
    add_pdn_stripe -grid core -layer M5 -width $macro_m5_width -spacing $macro_m5_spacing -pitch $core_width \
        -offset [pair_offset $middle $m5_first $m5_pitch $macro_m5_width $macro_m5_spacing] -number_of_straps 1
    add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $core_width \
        -offset [pair_offset $middle $m7_first [expr {$m7_pitch / 2}] $m7_width $m7_spacing] -number_of_straps 1
}

# M7 straps lie under the M9 straps and carry the current from the M6 straps
# to the mesh. A stack from M5 straight to M8 would leave M6 pads as tall as
# the M8 strap, over the largest height that M6 allows.
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset -starts_with GROUND

add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset_y -starts_with GROUND
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset $mesh_offset_x -starts_with GROUND

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches that keep the via arrays within the spacing rules of V6, V7
# and V8, which the default arrays break.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ==============================================================================
# Macro grids
# ==============================================================================

define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo [list $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ==============================================================================
# Bump feed
# ==============================================================================

# Centres of the mesh straps of a supply net on one layer, in um: x of the
# vertical M9 straps, y of the horizontal M8 straps.
proc strap_centres {net_name layer_name} {
    global mesh_width
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set net [[ord::get_db_block] findNet $net_name]
    set centres {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} continue
            if {[$box getDX] < [$box getDY]} {
                set width [$box getDX]
                set centre [expr {([$box xMin] + [$box xMax]) / 2}]
            } else {
                set width [$box getDY]
                set centre [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            if {$width == round($mesh_width * $dbu)} {
                lappend centres [expr {$centre / double($dbu)}]
            }
        }
    }
    lsort -real -unique $centres
}

# The strap pieces under each pad are widened to the layers' largest width,
# and the feed points of each bump are spread along its M9 piece for the
# drop analysis, which otherwise takes all of a bump's current at one point.
set straps [dict create]
foreach net {VDD VSS} {
    dict set straps $net M9 [strap_centres $net M9]
    dict set straps $net M8 [strap_centres $net M8]
}
set radius [expr {$bump_pad / 2.0}]
set sources [dict create VDD {} VSS {}]
set widened 0
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set net_name [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
        set x [expr {$x0 + $column * $bump_pitch}]
        set y [expr {$y0 + $row * $bump_pitch}]
        set swire [lindex [[[ord::get_db_block] findNet $net_name] getSWires] 0]
        foreach layer_name {M9 M8} {
            set along [expr {$layer_name eq "M9" ? $y : $x}]
            set across [expr {$layer_name eq "M9" ? $x : $y}]
            set found 0
            foreach strap [dict get $straps $net_name $layer_name] {
                set offset [expr {abs($strap - $across)}]
                if {$offset >= $radius} continue
                if {abs(fmod($offset, $mesh_pitch / 2) - $mesh_pitch / 4) > 0.05} {
                    error [format "the %s bump at (%.2f, %.2f) lies %.3f um from its %s strap, off the quarter pitch" \
                        $net_name $x $y $offset $layer_name]
                }
                set half [expr {sqrt($radius * $radius - $offset * $offset)}]
                set low [expr {round(($along - $half) * $dbu)}]
                set high [expr {round(($along + $half) * $dbu)}]
                set side_low [expr {round(($strap - $mesh_max_width / 2) * $dbu)}]
                set side_high [expr {round(($strap + $mesh_max_width / 2) * $dbu)}]
                set layer [[ord::get_db_tech] findLayer $layer_name]
                if {$mesh_width < $mesh_max_width - 1e-6} {
                    if {$layer_name eq "M9"} {
                        odb::dbSBox_create $swire $layer $side_low $low $side_high $high STRIPE
                    } else {
                        odb::dbSBox_create $swire $layer $low $side_low $high $side_high STRIPE
                    }
                    incr widened
                }
                if {$layer_name eq "M9"} {
                    for {set point [expr {$along - $half + $bump_point_step / 2}]} {$point < $along + $half} \
                        {set point [expr {$point + $bump_point_step}]} {
                        dict lappend sources $net_name [list M9 $strap $point]
                    }
                }
                incr found
            }
            if {!$found} {
                error [format "no %s strap of %s runs under the bump at (%.2f, %.2f)" $layer_name $net_name $x $y]
            }
        }
    }
}

# Feed points for the sign-off drop analysis: a plain list and the same as
# the power sources of a sign-off configuration.
set listing [open $results_dir/bump_sources.txt w]
set table [open $results_dir/bump_sources.toml w]
puts $listing "# Written by flow/pdn.tcl: bump feed points of cfw (net, layer, x and y in um)"
puts $table "# Written by flow/pdn.tcl: bump feed points of cfw on M9, in um"
puts $table "\[power.sources\]"
dict for {net_name points} $sources {
    foreach point $points {
        lassign $point layer_name x y
        puts $listing [format "%-4s %-3s %9.3f %9.3f" $net_name $layer_name $x $y]
    }
    puts $table "$net_name = \[[join [lmap point $points { lassign $point layer_name x y; format {["%s", %.3f, %.3f]} $layer_name $x $y }] {, }]\]"
}
close $listing
close $table
puts [format "bumps: %d x %d array at %.0f um from (%.2f, %.2f), %d strap pieces widened, %d VDD and %d VSS feed points" \
    $columns $rows $bump_pitch $x0 $y0 $widened [llength [dict get $sources VDD]] [llength [dict get $sources VSS]]]
