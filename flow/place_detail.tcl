source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings place.tcl]
open_stage place_repair

# A tie cell abutting some cells breaks the poly spacing rule (npc.2), so tie
# cells keep a site free on either side.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose

save_stage place_detail
