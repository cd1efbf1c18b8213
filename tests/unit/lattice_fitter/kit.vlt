`verilator_config
// The kit's cell models are read as they are, so their own warnings are not ours.
lint_off -file "*/sky130_fd_sc_hd/verilog/*"
