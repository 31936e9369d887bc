# ==============================================================================
# hold_options.tcl : hold repair options of laypnr before routing
# ==============================================================================

# laypnr pads ends that meet the hold margin narrowly as well as those that
# miss it. A level that sets hold_missed_only has only the missing ends padded.
if {[info exists hold_missed_only] && $hold_missed_only} {
    lappend hold_options -hold_missed_only
}

# Hold repair keeps setup slack above zero only. A level that sets
# hold_keeps_setup_margin keeps it above the stage's setup margin as well.
if {[info exists hold_keeps_setup_margin] && $hold_keeps_setup_margin} {
    lappend hold_options -setup_margin $setup_margin
}
