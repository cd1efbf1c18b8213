source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings place.tcl]
open_stage spares

estimate_parasitics -placement

# Every port that switches gets a buffer at its pin.
buffer_ports -inputs -outputs -buffer_cell $port_buffer
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

save_stage place_repair
