set two_corners 1
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings place.tcl]
source [file join [file dirname [info script]] settings cts.tcl]
source [file join [file dirname [info script]] settings route.tcl]
source [file join [file dirname [info script]] reroute.tcl]
open_stage cts

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# GLOBAL ROUTING
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations \
    -congestion_report_file $build/route_congestion.rpt -verbose

# REPAIR
estimate_parasitics -global_routing
puts "routed\n[corner_summary]"
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
compare_margin 1
repair_timing -setup -hold -setup_margin $route_setup_margin -hold_margin $hold_margin
compare_margin 0
detailed_placement -max_displacement $max_displacement
check_placement
global_route -end_incremental

# ANTENNAS
repair_antennas $diode_cell -ratio_margin $antenna_margin
check_placement

# OVERFULL EDGES
# The first detailed route follows these global routes.
reroute_overfull route $reroute_rounds $reroute_reach_step
check_antennas

# REPORT
estimate_parasitics -global_routing
puts "repaired\n[corner_summary]"

save_stage route
