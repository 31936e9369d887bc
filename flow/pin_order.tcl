# ==============================================================================
# pin_order.tcl : west pins of a layout against the committed order
# ==============================================================================

set flow_dir [file dirname [info script]]
source $flow_dir/common.tcl

read_db $results_dir/6_final.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_x0 [[$block getDieArea] xMin]

# ==============================================================================
# Layout
# ==============================================================================

set west {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box xMin] == $die_x0} {
                lappend west [list [$bterm getName] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            }
        }
    }
}
set west [lsort -real -index 1 $west]

# ==============================================================================
# Committed order
# ==============================================================================

set order_file $::env(PIN_ORDER)
set channel [open $order_file]
set committed {}
foreach line [split [read $channel] "\n"] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    if {[scan $line "%d %s %f" position name y] != 3} {
        error "pin order: unreadable line in $order_file: $line"
    }
    lappend committed [list $position $name $y]
}
close $channel

set faults {}
if {[llength $committed] != [llength $west]} {
    lappend faults "$order_file lists [llength $committed] pins, the layout has [llength $west] on its west edge"
}
set index 0
foreach entry $committed pin $west {
    if {$entry eq "" || $pin eq ""} break
    lassign $entry position name y
    lassign $pin layout_name layout_y
    if {$position != $index || $name ne $layout_name || abs($y - $layout_y) > 0.0005} {
        lappend faults [format "pin %d from the south: %s at y %.3f in the layout, %d %s at y %.3f in %s" \
            $index $layout_name $layout_y $position $name $y $order_file]
    }
    incr index
}
if {[llength $faults]} {
    error "pin order: [llength $faults] differences, first:\n[join [lrange $faults 0 4] \n]"
}
puts "pin order: [llength $west] west pins of the layout as in $order_file"
