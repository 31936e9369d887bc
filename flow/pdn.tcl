# ==============================================================================
# pdn.tcl : power grid of rails, straps and mesh
# ==============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ==============================================================================
# Core grid
# ==============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins

add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset 0.513

# One pair of M5 straps runs down every macro channel, so that the rails of
# the row pieces between two macros reach a strap wherever the columns fall.
foreach channel $macro_channels {
    lassign $channel left right
    set middle [expr {($left + $right) / 2 - $core_margin_x - $m5_width - $m5_spacing / 2}]
    add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing \
        -pitch $core_width -offset $middle -number_of_straps 1
}

# Each rail has a mesh strap every 20 um, so every 20 um pad of the 40 um bump
# array lies over a strap of its own rail.
add_pdn_stripe -grid core -layer M8 -width $mesh_width -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $mesh_width -pitch $mesh_pitch -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cut pitches that keep the stacked vias within the spacing rules of V6 and
# of V8, which the default via arrays break.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ==============================================================================
# Macro grids
# ==============================================================================

define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo [list $macro_halo_x $macro_halo_y]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
