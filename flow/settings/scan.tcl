# CHAINS
set chain_count 16
set scan_enable scan_en
set scan_input scan_in
set scan_output scan_out
# Inputs that reach the block's logic only through a synchroniser.
set asynchronous_inputs {rst_n axi_rst_n}
# Bins of the serpentine that orders each domain's flops by place, in um.
set chain_bin_height 120

# SCAN TWINS
# Each flop takes the scan cell of the same function and drive.
set scan_twins {
    {^sky130_fd_sc_hd__df(xtp|xbp|rtp|rbp|rtn|stp|sbp|bbp)_([0-9]+)$} sky130_fd_sc_hd__sdf\\1_\\2
}
