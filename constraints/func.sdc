# CLOCKS
create_clock -name clk -period 9.615 [get_ports clk]
# axi_clk is clk divided by two outside the block, so its rising edges fall on
# every other clk edge.
create_clock -name axi_clk -period 19.23 -waveform {0 9.615} [get_ports axi_clk]

# MODE
# test_mode is 0 in functional mode, which selects the reset synchronisers.
set_case_analysis 0 [get_ports test_mode]
# scan_en is 0 in functional mode, so the flops load their functional data and
# every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] block.sdc]
