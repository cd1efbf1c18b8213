# CLOCKS
# Both clock pins are driven by the 25 MHz tester clock, so shift and slow
# capture are timed together.
create_clock -name clk -period 40 [get_ports clk]
create_clock -name axi_clk -period 40 [get_ports axi_clk]

# MODE
# test_mode bypasses the reset synchronisers and is static for the whole test.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] block.sdc]
