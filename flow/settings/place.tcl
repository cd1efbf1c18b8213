# GLOBAL PLACEMENT
# Target density of the placer. The compare and the status registers need room
# at 60% or less for the ECO cells. At 0.6 the placer packed the correlator band
# so that the busiest 1% of the routing estimate stood at 1.41 of its target,
# against 1.24 at 0.5, and placed slack came out no better.
set place_density 0.50
# Sites kept free on either side of each tile cell. With none, the tiles'
# horizontal routes overflowed across the west half of the band. With two,
# logic was pushed out of the band, and more nets had to cross the frame rows
# than their gaps have tracks.
set padded_cells {u_correlator.tiles*}
set cell_padding 1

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
