source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings place.tcl]
open_stage scan_swap

# A first placement by wire length alone gives the places that stitch the chains.
global_placement -density $place_density {*}[tool_options global_placement]

save_stage place_initial
