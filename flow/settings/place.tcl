# GLOBAL PLACEMENT
# Target density of the placer. The compare and the status registers need room
# at 60% or less for the ECO cells. At 0.6 the placer packed the correlator band
# so that the busiest 1% of the routing estimate stood at 1.41 of its target,
# against 1.24 at 0.5, and placed slack came out no better. Below 0.5 the
# back-end units between the log banks, at the band's east end, spread out
# too. With the band at 800 um, 0.42 pushed logic south of the frame rows and
# global routing failed with 1,602 nets across them. The lattice indexer's
# store compare grew the band's east end by thousands of placed cells; at 0.42
# a whole-store compare spilled south of the F4 to F7 row and global routing
# failed with 33,668 tracks over, and the half-store compare left 1,061 edges
# over after 40 rounds. At 0.46 every cell stays in the band.
set place_density 0.46
# Draw of the global placer's start.
set place_seed 3
# Sites kept free on either side of each tile cell. With fewer than three, the
# tiles filled their part of the band to the density target, and their trees'
# routes overflowed it. With four, logic was pushed south of the frame rows.
set padded_cells {u_correlator.tiles*}
set cell_padding 3
# The indexer's stores feed its half-store compare, whose wires overflowed 251
# gcell edges around it after the route stage's 40 rounds at x 2,250 to 2,500
# um, y 1,000 to 1,500 um. Its registers are the only cells that keep its name
# after synthesis, so they are spread.
set padded_registers {u_lattice_fitter.u_indexer.*}
set register_padding 2

# REPAIR
set slew_margin 10
set cap_margin 10
set port_buffer sky130_fd_sc_hd__buf_4

# DETAILED PLACEMENT
set max_displacement {500 100}

# REPORT
set report_paths 20
# The compare must keep this much setup slack for the first ECO's tie bit.
set compare_registers {u_correlator.compare_score* u_correlator.compare_polarity*}
set compare_slack 1.0
# Repairs see this setup uncertainty at the compare's endpoints in place of the
# SDC's 0.3 ns, so that the slack above survives routing and extraction. Without
# it the routed compare kept 0.61 to 0.85 ns.
set compare_endpoints {u_correlator.entry*}
set compare_uncertainty 1.4
