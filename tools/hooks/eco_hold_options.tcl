# ==============================================================================
# eco_hold_options.tcl : hold repair options of laypnr on a routed layout
# ==============================================================================

# laypnr pads every end that meets hold narrowly, which on a routed layout
# put in some 800 buffers for two failing ends; only the failing ends are
# repaired here.
lappend eco_hold_options -hold_missed_only

# Hold repair keeps setup slack above zero only. A level that sets
# hold_keeps_setup_margin keeps it above the routed stage's setup margin too.
if {[info exists hold_keeps_setup_margin] && $hold_keeps_setup_margin} {
    lappend eco_hold_options -setup_margin $eco_setup_margin
}
