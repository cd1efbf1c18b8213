# SIGNALS ON THE GRID LAYER
# A floorplan whose settings let signals onto met5 and whose outline has
# grown past the specification's die must fail the floorplan check.
set signal_layers met1-met5
set die_area {0 0 3100 2320}
