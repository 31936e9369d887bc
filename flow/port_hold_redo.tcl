# ==============================================================================
# port_hold_redo.tcl : west input hold padded again on routed wires
# ==============================================================================

# The passes before routing pad the west inputs on estimated wires, and the
# routed inputs kept up to 24 ps of hold at FF beyond their margin, which
# costs about twice that at SS. On the routed layout their hold buffers are
# taken out and the inputs padded again to the margin.

set block [ord::get_db_block]
set padding {}
foreach bterm [$block getBTerms] {
    if {![string match $port_hold_ports [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    while {$net ne "NULL"} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
            $inst setDoNotTouch 0
            $net setDoNotTouch 0
            if {[regexp {^hold[0-9]+$} [$inst getName]]} {
                lappend padding [$inst getName]
            }
            set next [[$inst findITerm Y] getNet]
        }
        set net $next
    }
}
puts "port hold: [llength $padding] hold buffers taken out of the paths of $port_hold_ports"
remove_buffers [get_cells $padding]

source [file join [file dirname [info script]] port_hold.tcl]
