# SPARE GROUPS
# One group of spare cells in each square of this side, in um, that holds
# enough placed logic. The specification derives the mix, the side and the
# threshold from the revisions' patches (Spare cells).
set spare_pitch 150
set spare_min_cells 100
set spare_prefix spare
set spare_tie sky130_fd_sc_hd__conb_1
set spare_mix {
    sky130_fd_sc_hd__sdfrtp_1 1
    sky130_fd_sc_hd__inv_2 3
    sky130_fd_sc_hd__nand2_2 2
    sky130_fd_sc_hd__nor2_2 2
    sky130_fd_sc_hd__nand3_2 1
    sky130_fd_sc_hd__nor3_2 1
    sky130_fd_sc_hd__or2_2 2
    sky130_fd_sc_hd__and4_2 1
    sky130_fd_sc_hd__a21oi_2 1
    sky130_fd_sc_hd__o21ai_2 1
    sky130_fd_sc_hd__mux2_2 1
    sky130_fd_sc_hd__xor2_2 1
    sky130_fd_sc_hd__buf_2 1
    sky130_fd_sc_hd__dlygate4sd3_1 1
    sky130_fd_sc_hd__diode_2 2
}

# The compare's part of the first ECO: 150 of its 224 cells land in x 750 to
# 900 um, y 1,200 to 1,300 um on release 1.2's base, and its paths end at the
# entry registers near x 960 um. With spares only off the cells' own box, the
# base's compare kept 1.19 ns of setup in place of 1.40 ns, and the first ECO
# ended at -0.180 ns. No group takes sites between the cells and the entry
# registers.
set spare_keepouts {
    {720 1160 1010 1330}
}
