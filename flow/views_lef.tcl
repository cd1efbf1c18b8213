source [file join [file dirname [info script]] views_open.tcl]

# ABSTRACT
# Every layer in use is blocked over the whole outline, so the top routes only
# up to the pins on the edges and never over the macros or the block's wires.
write_abstract_lef -bloat_occupied_layers $output/position_decoder.lef.tmp
file rename -force $output/position_decoder.lef.tmp $output/position_decoder.lef
