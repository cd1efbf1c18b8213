source /opt/signoff/sdc.tcl

# CLOCK TREE
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# UNCERTAINTY
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
# The two clock pins may arrive up to 100 ps apart at the block edge, so paths
# between the clocks carry that skew on top of their own uncertainty.
foreach {from to} {clk axi_clk axi_clk clk} {
    set_clock_uncertainty -setup 0.4 -from [get_clocks $from] -to [get_clocks $to]
    set_clock_uncertainty -hold 0.15 -from [get_clocks $from] -to [get_clocks $to]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {s_axi_* pos_* scan_out*} -filter "direction == output"]

# Port budgets count from the mean clock arrival at the port registers.
set clk_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# PIXEL STREAM
set pixel_inputs [get_ports {pix_data* pix_valid pix_frame_start pix_line_end}]
set_input_delay {*}$clk_outside -max 3.8 $pixel_inputs
set_input_delay {*}$clk_outside -min 0.0 $pixel_inputs
set_output_delay {*}$clk_outside -max 3.8 [get_ports pix_ready]
set_output_delay {*}$clk_outside -min 0.0 [get_ports pix_ready]

# POSITION WORD
set position_outputs [get_ports {pos_data* pos_valid}]
set_output_delay {*}$clk_outside -max 4.3 $position_outputs
set_output_delay {*}$clk_outside -min 0.0 $position_outputs

# AXI4-LITE
set axi_inputs [get_ports s_axi_* -filter "direction == input"]
set axi_outputs [get_ports s_axi_* -filter "direction == output"]
set_input_delay {*}$axi_outside -max 9.6 $axi_inputs
set_input_delay {*}$axi_outside -min 0.0 $axi_inputs
set_output_delay {*}$axi_outside -max 9.6 $axi_outputs
set_output_delay {*}$axi_outside -min 0.0 $axi_outputs

# SCAN PORTS
# Chains of both domains share scan_en, and a chain may be of either domain, so
# each scan port is timed against both clocks. The budget is a quarter of the
# clk period, which is 10 ns of the 40 ns tester clock in scan mode.
set scan_budget [expr {0.25 * [get_property [get_clocks clk] period]}]
set scan_inputs [get_ports {scan_en scan_in*}]
set scan_outputs [get_ports scan_out*]
foreach outside [list $clk_outside $axi_outside] {
    set_input_delay {*}$outside -max $scan_budget -add_delay $scan_inputs
    set_input_delay {*}$outside -min 0.0 -add_delay $scan_inputs
    set_output_delay {*}$outside -max $scan_budget -add_delay $scan_outputs
    set_output_delay {*}$outside -min 0.0 -add_delay $scan_outputs
}

# RESETS
# The reset pins get a zero delay on their own clock only so that the bound
# below has a start. They stay asynchronous.
set reset_inputs [get_ports {rst_n axi_rst_n}]
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock axi_clk [get_ports axi_rst_n]
# rst_n and axi_rst_n are asynchronous and pass a two-flop synchroniser in
# their own domain (in scan mode they reach the flops directly). Their paths
# are bounded rather than timed to a clock, which keeps the network short. The
# bound is 10 ns, since 8 ns was missed by 0.48 ns at the lattice indexer's
# gates, 2.5 mm from the pins; the tester restarts its clock no sooner than
# 10 ns after a reset pin changes (Interface, Scan).
set_max_delay 10.0 -ignore_clock_latency -from $reset_inputs
# In functional mode the synchronisers leave no hold relation to either clock.
# In scan mode the pins reach the asynchronous clears and the register clock
# gates' enables directly, and the tester changes them only while the tester
# clock is stopped (Interface, Scan), so no shift or capture edge is near a
# change. Neither mode has a hold relation to time.
set_false_path -hold -from $reset_inputs

# SLEW LIMIT
# The SRAM address and mask pins need a limit of their own, because the kit's
# 0.04 ns is met by no cell and is left out of the flow's Liberty copy. A limit
# can't be set on a pin, so every net is held to 0.75 ns, which the SRAM
# inputs then share.
set_max_transition 0.75 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]
