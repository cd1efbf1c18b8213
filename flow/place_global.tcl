source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings place.tcl]
open_stage scan_stitch

# The tiles' adder trees need more wire than their cells' area gives room for,
# so their cells are spread by padding.
set padded {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $padded_cells [$inst getName]]} { lappend padded [$inst getName] }
}
set_placement_padding -instances [get_cells $padded] -left $cell_padding -right $cell_padding
set padded {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $padded_registers [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend padded [$inst getName]
    }
}
set_placement_padding -instances [get_cells $padded] -left $register_padding -right $register_padding

global_placement -timing_driven -density $place_density {*}[tool_options global_placement]

save_stage place_global
