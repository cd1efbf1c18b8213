# GLOBAL ROUTING
# Capacity kept back on each layer for what detailed routing needs beyond the
# global routes, most on met1 and met2, where the cell pins are. With 0.45,
# 0.35, 0.1 and 0.1 the global routes overflowed 1,291 gcell edges, yet the
# detailed router closed in five iterations, so less is kept back.
set layer_adjustments {met1 0.3 met2 0.25 met3 0.05 met4 0.05}
set congestion_iterations 100
# Rounds of rerouting the nets at the edges that the router leaves over the
# adjusted capacity, and the step by which the reach around those edges grows
# after a round that gains nothing: one gcell. On the layout of runs 13 to 16
# the route stage's edges fell from 71 to none in 22 rounds (run 18).
set reroute_rounds 40
set reroute_reach_step 7

# REPAIR
# The repair after global routing keeps a small margin only, because the tree
# stage has already repaired with margin and the repair on extracted wires
# after the first detailed route takes what extraction adds.
set route_setup_margin 0.15

# The repair on extracted wires, ahead of the second detailed route, keeps a
# wider slew margin than the stages before it, because the second route moves
# wires again. With the placement's 10% two pins came out at 0.764 ns against
# the 0.75 ns limit (run 10).
set route_slew_margin 20

# The last repair, on the second route's wires, takes only the nets near the
# limit, so that the third route changes few wires.
set final_slew_margin 10

# ANTENNAS
# Diodes go in with 30% of each ratio kept in hand, because the detailed
# routes come out longer than the global ones.
set diode_cell sky130_fd_sc_hd__diode_2
set antenna_margin 30

# FILL
# Decap cells fill the larger gaps, fill cells the rest.
set filler_cells {
    sky130_fd_sc_hd__decap_12 sky130_fd_sc_hd__decap_8 sky130_fd_sc_hd__decap_6
    sky130_fd_sc_hd__decap_4 sky130_fd_sc_hd__decap_3
    sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1
}

# DETAILED ROUTING
set bottom_layer met1
set top_layer met4

# FINAL NETLIST
# Cells without logic stay out of the netlist.
set physical_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__decap_* sky130_fd_sc_hd__tapvpwrvgnd_1}
