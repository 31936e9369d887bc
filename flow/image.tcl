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

# Supply straps and routing would hide the cells, so the layers are off.
save_image -resolution 0.25 -display_option {Layers/* false} $::env(IMAGE_PNG)
