# ==============================================================================
# eco_hold_options.tcl : hold repair options of laypnr on a routed layout
# ==============================================================================

# laypnr pads every end that meets hold narrowly, which on a routed layout
# put in some 800 buffers for two failing ends; only the failing ends are
# repaired here.
lappend eco_hold_options -hold_missed_only
