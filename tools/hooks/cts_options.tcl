# ==============================================================================
# cts_options.tcl : tree builder options of laypnr
# ==============================================================================

# laypnr spends skew on data paths unless a limit bounds it.
lappend cts_options -max_skew $clock_max_skew
