source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings place.tcl]
open_stage scan_stitch

global_placement -timing_driven -density $place_density

save_stage place_global
