# DIE AND CORE
set die_area {0 0 3016 2320}
set core_inset 10
set site unithd

# MACRO ROWS
set bank_west_x 40
set macro_gap 60
set macro_halo 10
set south_channel 40
# The band takes what the other strips leave. At 620 um, with 190 um above the
# map row and 225 um north of the frame rows, the placer filled the band to its
# density target and left both strips almost empty, and the tiles overflowed
# global routing on 1,260 gcell edges. The strips keep what their logic and the
# edge's pins need.
set map_channel 70
set correlator_band 866
# SRAM pins route cleanly with the macro's top edge 0.8 um above a multiple of
# 6.9 um, where offsets of 2.5 and 3.6 um overflowed, so every macro row is
# moved up to that grid.
set macro_top_grid 6.9
set macro_top_offset 0.8
set min_row_width 14

# TAPS
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14

# ROUTING LAYERS
set signal_layers met1-met4
set clock_layers met3-met4
set pin_layer_north met2
set pin_layer_west met3

# PINS
# North edge, west to east, one list for each third of the edge.
set north_pins {
    {
        {pix_data 32} pix_valid pix_frame_start pix_line_end pix_ready
    } {
        {s_axi_awaddr 12} s_axi_awvalid s_axi_awready {s_axi_wdata 32} {s_axi_wstrb 4}
        s_axi_wvalid s_axi_wready {s_axi_bresp 2} s_axi_bvalid s_axi_bready
        {s_axi_araddr 12} s_axi_arvalid s_axi_arready {s_axi_rdata 32} {s_axi_rresp 2}
        s_axi_rvalid s_axi_rready
    } {
        {pos_data 96} pos_valid
    }
}
# West edge, south to north, with the clocks together at the middle. The reset
# pins come last, nearest the middle, because in scan mode they bypass the
# synchronisers and sign-off bounds their way to every register by 8 ns. With
# rst_n at 200 um that way missed by 0.3 ns.
set west_pins {test_mode scan_en {scan_in 16} {scan_out 16} rst_n axi_rst_n}
set west_pin_start 200
set west_pin_pitch 20
set clock_pins {clk axi_clk}
set clock_pin_pitch 10

# UTILIZATION
# Cells and taps plus macros over the core. The floorplan is measured against
# this start, which the die cap does not let it meet.
set utilization_start 53

proc expand_pins {items} {
    set names {}
    foreach item $items {
        lassign $item base width
        if {$width eq ""} {
            lappend names $base
        } else {
            for {set bit 0} {$bit < $width} {incr bit} { lappend names "$base\[$bit\]" }
        }
    }
    return $names
}
