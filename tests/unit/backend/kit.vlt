`verilator_config
// The kit's cell and SRAM models are read as they are, so their own warnings are not ours.
lint_off -file "*/sky130_fd_sc_hd/verilog/*"
lint_off -file "*/sky130_sram_macros/verilog/*"
