# CLOCK TREES
# The clocks check allows port registers 3% of the period off the mean, which
# is 0.29 ns of clk.
set clock_skew_limit 0.15

# GATE TREES
set clock_gate_pattern sky130_fd_sc_hd__sdlclkp_*
set gate_tree_buffer sky130_fd_sc_hd__clkbuf_4

# CLOCK BALANCE
# axi_clk reaches about a hundred registers against thirteen thousand of clk,
# so its tree comes out 0.7 to 3 ns earlier at the slow corner. Delay cells go
# in at its pin, large ones first, while each brings the mean arrivals closer.
set balance_cells {sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkbuf_2}
set balance_limit 24
# Routing and extraction add more delay to the long clk tree than to axi_clk's
# at the slow corner. Balanced to 0.017 ns on placement estimates, clk came out
# 0.315 ns after axi_clk at the slow corner and 0.083 ns at the fast one (run
# 11). Each delay cell shifts the fast corner by about a third of the slow
# one. With the memory clock gates routing adds only about 0.22 ns (-0.404 ns
# after the tree stage, -0.184 ns routed, run 23's layout), so axi_clk is
# made 0.15 ns late at the tree stage.
set balance_aim -0.15

# REPAIR
# Setup is repaired with margin while the cells can still move freely, so that
# the repair after global routing stays small. At global routing the slow
# corner read 0.29 ns worse than the placement estimate after the tree, and a
# repair there with 0.4 ns of margin rebuilt 1,534 endpoints, resized 16,880
# cells and overflowed 1,145 gcell edges (run 08).
set setup_margin 0.35
set hold_margin 0.10
