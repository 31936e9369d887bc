# ==============================================================================
# read_model.tcl : a timing model read back by the timing tool
# ==============================================================================

set model $::env(MODEL)
read_liberty $model

set cells [get_lib_cells */cfw]
if {[llength $cells] != 1} {
    error "read back: $model holds [llength $cells] cells named cfw"
}
set pins [get_lib_pins -quiet */cfw/*]
if {![llength $pins]} {
    error "read back: cell cfw of $model has no pins"
}
puts "read back: $model, cell cfw with [llength $pins] pins and buses"
