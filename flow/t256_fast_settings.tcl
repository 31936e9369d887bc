# ==============================================================================
# t256_fast_settings.tcl : the 1.2 GHz speed grade in the derivative's die
# ==============================================================================

# The speed grade is laid out as the spare base is, with its spare clusters,
# port register step and hold margins, and differs only where this file says.
source [file join [file dirname [info script]] t256_spare_settings.tcl]

# ==============================================================================
# Floorplan
# ==============================================================================

# The derivative's core of 469 rows is taken as given, so that the outline,
# macros, bumps, grid and pins stay those of the spare base. Sized again from
# the synthesized area, it would round to 470 rows after about 58 um2 of
# growth and move every pin.
set core_rows 469
