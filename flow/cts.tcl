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
balance_axi_clock {estimate_parasitics -placement} $balance_aim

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
puts [format "balance: clk after axi_clk by %.3f ns at slow, %.3f ns at fast" [clock_gap slow] [clock_gap fast]]
puts [corner_summary]

save_stage cts
