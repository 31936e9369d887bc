# ==============================================================================
# image.tcl : layout picture from a DEF
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(IMAGE_DEF)

# A placed layout is shown without layers, whose supply straps would hide the
# cells. A routed one shows the macros and the wires of the clock trees, since
# the signal wires cover the whole core at this scale.
set options {}
if {[info exists ::env(IMAGE_ROUTED)] && $::env(IMAGE_ROUTED)} {
    foreach nets {Power Ground Signal} {
        lappend options -display_option [list Nets/$nets false]
    }
} else {
    lappend options -display_option {Layers/* false}
}
set resolution 0.25
if {[info exists ::env(IMAGE_RESOLUTION)]} {
    set resolution $::env(IMAGE_RESOLUTION)
}
save_image -resolution $resolution {*}$options $::env(IMAGE_PNG)
