source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings place.tcl]
open_stage scan_stitch

# The tiles' adder trees and the indexer's compare need more wire than their
# cells' area gives room for, so their cells are spread by padding.
proc pad_cells {pattern sites} {
    set padded {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $pattern [$inst getName]]} { lappend padded [$inst getName] }
    }
    set_placement_padding -instances [get_cells $padded] -left $sites -right $sites
}
pad_cells $padded_cells $cell_padding
pad_cells $padded_indexer $indexer_padding

global_placement -timing_driven -density $place_density

save_stage place_global
