set two_corners 1
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings place.tcl]
source [file join [file dirname [info script]] settings cts.tcl]
source [file join [file dirname [info script]] settings route.tcl]
source [file join [file dirname [info script]] reroute.tcl]
open_stage route

# Decap and fill cells go in before each detailed route, so that the router
# keeps its wires clear of them. They may stand beside the tie cells, whose
# padding serves only the legalisation of logic.
proc fill_and_route {pass} {
    global filler_cells bottom_layer top_layer build
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    filler_placement $filler_cells
    global_connect
    check_placement
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $build/route_detail_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
    puts "route_detail: $violations violations after pass $pass"
    return $violations
}

# FIRST ROUTE
fill_and_route 1

# REPAIR ON EXTRACTED WIRES
# Nets that the routes lead round the SRAM rows, and those that antenna repair
# loaded, came out of the kit's extraction with slews up to 1.5 ns against the
# 0.75 ns limit, and with less setup slack than the global routes gave. Both
# are repaired on the extracted wires, and the changed nets routed again.
proc extract_and_read {name} {
    global build
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
    foreach {corner extreme} {slow max fast min} {
        extract_parasitics -ext_model_file $rules.$extreme.calibre
        write_spef $build/${name}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $build/${name}_$corner.spef
    }
    puts "extracted\n[corner_summary]"
}
extract_and_read route_detail
remove_fillers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $cap_margin
compare_margin 1
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
compare_margin 0
detailed_placement -max_displacement $max_displacement
global_route -end_incremental
# The second detailed route follows these global routes.
reroute_overfull route_detail $reroute_rounds $reroute_reach_step

# SECOND ROUTE
fill_and_route 2

# REPAIR ON THE SECOND ROUTE
# The second route can lead a repaired net far round a frame-bank channel,
# and sign-off's extraction reads such slews a few percent above this one
# (0.775 against 0.73 ns on a net that ran 1.48 mm for 0.44 mm, run 22). So the
# nets within the final margin of the limit are repaired once more on the
# second route's extracted wires, and the changed nets routed a third time.
extract_and_read route_detail2
remove_fillers
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_route -start_incremental
repair_design -slew_margin $final_slew_margin -cap_margin $cap_margin
detailed_placement -max_displacement $max_displacement
global_route -end_incremental
reroute_overfull route_detail $reroute_rounds $reroute_reach_step

# THIRD ROUTE
set violations [fill_and_route 3]
check_antennas -report_file $build/route_detail_antennas.rpt

# A layout with violations is kept apart for inspection, and the stage fails.
if {$violations > 0} {
    write_db $build/route_detail_failed.odb
    error "detailed routing left $violations violations, in $build/route_detail_drc.rpt"
}
save_stage route_detail
