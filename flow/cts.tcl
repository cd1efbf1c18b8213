set two_corners 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings place.tcl]
source [file join [file dirname [info script]] settings cts.tcl]
open_stage place_detail

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

# CLOCK TREES
clock_tree_synthesis {*}[tool_options clock_tree_synthesis]
set clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# GATE TREES
# A clock gate with only a few registers is left driving them directly, which
# the clocks check takes for a missing tree, so each such gate gets a buffer.
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $clock_gate_pattern [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            insert_buffer -net [$net getName] -buffer_cell $gate_tree_buffer \
                -buffer_name [$inst getName]_tree -net_name [$net getName]_tree
            break
        }
    }
}

# CLOCK BALANCE
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set pin [[$block findBTerm axi_clk] getBBox]
set location [list [expr {double([[$block getCoreArea] xMin]) / $micron + 5.0}] \
                   [expr {double([$pin yMin] + [$pin yMax]) / 2 / $micron}]]
set port_net [get_full_name [get_nets -of_objects [get_ports axi_clk]]]
proc arrival_gap {corner} {
    expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival axi_clk $corner]}
}
set gap [arrival_gap slow]
puts [format "balance: clk after axi_clk by %.3f ns at slow, %.3f ns at fast" $gap [arrival_gap fast]]
set balance {}
foreach cell $balance_cells {
    while {$gap > 0} {
        if {[llength $balance] == $balance_limit} { error "axi_clk still $gap ns ahead after $balance_limit delay cells" }
        set inserted [insert_buffer -net $port_net -buffer_cell $cell -location $location \
                          -buffer_name axi_clk_balance -net_name axi_clk_balance]
        estimate_parasitics -placement
        set next [arrival_gap slow]
        # A larger cell that overshoots comes out again for the next size, and
        # the smallest only where it leaves a larger gap than it closed.
        # remove_buffers with no name would strip every buffer, so it gets one.
        set last [expr {$cell eq [lindex $balance_cells end]}]
        if {$next < 0 && (!$last || -$next > $gap)} {
            set name [get_full_name $inserted]
            if {$name eq ""} { error "no name for the last balance cell" }
            remove_buffers $name
            estimate_parasitics -placement
            break
        }
        lappend balance $inserted
        set gap $next
    }
}
set_dont_touch $balance
puts [format "balance: %d delay cells, clk after axi_clk by %.3f ns at slow, %.3f ns at fast" \
          [llength $balance] $gap [arrival_gap fast]]

# PORT BUDGETS
read_sdc $sdc
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement

# REPAIR
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
compare_margin 1
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
compare_margin 0
detailed_placement -max_displacement $max_displacement
check_placement

# REPORT
estimate_parasitics -placement
foreach corner {slow fast} { report_clock_latency -scenes $corner -digits 3 }
report_clock_skew -digits 3
puts [format "balance: clk after axi_clk by %.3f ns at slow, %.3f ns at fast" [arrival_gap slow] [arrival_gap fast]]
puts [corner_summary]

save_stage cts
