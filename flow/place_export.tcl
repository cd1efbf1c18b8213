source [file join [file dirname [info script]] common.tcl]
open_stage place_detail

# Sign-off and the floorplan check read the placed layout as DEF.
write_def $build/place_detail.def.tmp
file rename -force $build/place_detail.def.tmp $build/place_detail.def
