kind = "block"
kit = "sky130hd"
cells = 170000                 # ceiling: twice the planned 85,000 placed cells

[limits]
ir_drop_pct = 3                # per rail, from the block's supply pins

[routing]
top_layer = "met4"             # signals on met1 to met4
top_supply_layer = "met5"      # grid on met4 and met5

[power.macro_mw]
sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0
sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

# CLOCKS

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.615              # 104 MHz at ss_100C_1v60
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 19.23              # core root divided by two
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["scan"]
period_ns = 40.0               # 25 MHz shift
uncertainty_ns = [0.05, 0.3]

# PORT BUDGETS

[[timing.port]]
name = "pix_*"                 # the readout abuts the block
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "s_axi_*"               # host across the chip, against axi_clk
modes = ["func"]
input_ns = [0.0, 9.6]
output_ns = [0.0, 9.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "pos_*"                 # serializer across a channel
modes = ["func"]
output_ns = [0.0, 4.3]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["scan"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# THROUGHPUT

[[goal]]
figure = "bench_frame_cycles"  # workload bench, cycles between position words
max = 5000

# OUTLINE
# At the starting utilization of 53%, the frozen design's 0.91 mm2 of cells and
# taps and 3.23 mm2 of macros would need a 7.8 mm2 core, so the 7 mm2 cap binds.

[[goal]]
figure = "die_area_um2"        # whole die, about 1.3:1, long edge north
max = 7000000
