# REGISTERS
set tie_hold [register u_control_registers.tie_hold]
set perform [register u_control_registers.perform]
set status_select [register {u_control_registers.select[1]}]
set info_select [register {u_control_registers.select[10]}]
set request_write [nearest_copy [pin_net [register u_axi_lite_slave.request_write] Q] $perform]
set strobe [nearest_copy [pin_net [register {u_axi_lite_slave.request_write_strobe[3]}] Q] $perform]
set data [nearest_copy [pin_net [register {u_axi_lite_slave.request_write_data[24]}] Q] $perform]
set word_valid [pin_net [port_register pos_valid] Q]
set word_failed [pin_net [register u_position_output.word_failed] Q]
foreach bit {9 10 11 13 14 15} {
    set quality($bit) [pin_net [port_register "pos_data\[$bit\]"] Q]
}

# STATUS.MARGIN_FLAG
# The quality field holds the x margin in bits 15:12 and the y margin in bits
# 11:8, so a margin under 2 has its upper three bits clear.
flop [[$tie_hold getMaster] getName] {u_control_registers.margin_flag$_DFF_PP0_} [list \
    CLK [pin_net $tie_hold CLK] RESET_B [pin_net $tie_hold RESET_B] D eco2_margin_flag_next \
    Q u_control_registers.margin_flag]
cell sky130_fd_sc_hd__nor3_1 eco2_x_margin_low [list A $quality(15) B $quality(14) C $quality(13) Y eco2_x_margin_low]
cell sky130_fd_sc_hd__nor3_1 eco2_y_margin_low [list A $quality(11) B $quality(10) C $quality(9) Y eco2_y_margin_low]
cell sky130_fd_sc_hd__or2_1 eco2_margin_low [list A eco2_x_margin_low B eco2_y_margin_low X eco2_margin_low]
cell sky130_fd_sc_hd__and3b_1 eco2_margin_set [list A_N $word_failed B $word_valid C eco2_margin_low X eco2_margin_set]

# A write of STATUS with byte 3 and bit 24 set clears the flag, and a set in
# the same cycle wins.
cell sky130_fd_sc_hd__and4_1 eco2_status_write [list \
    A [pin_net $perform Q] B $request_write C [pin_net $status_select Q] D $strobe X eco2_status_write]
cell sky130_fd_sc_hd__nand2_1 eco2_margin_keep [list A eco2_status_write B $data Y eco2_margin_keep]
cell sky130_fd_sc_hd__a21o_1 eco2_margin_flag_next [list \
    A1 u_control_registers.margin_flag A2 eco2_margin_keep B1 eco2_margin_set X eco2_margin_flag_next]
lappend report_nets eco2_margin_set

# READ-BACK
# STATUS bit 24 reads the flag, and INFO's revision code gains bit 2.
set read_flag [register {u_control_registers.request_read_data[24]}]
cell sky130_fd_sc_hd__a21o_1 eco2_read_margin_flag [list \
    A1 [pin_net $status_select Q] A2 u_control_registers.margin_flag B1 [pin_net $read_flag D] X eco2_read_data_24]
reconnect $read_flag D eco2_read_data_24

set read_revision [register {u_control_registers.request_read_data[10]}]
cell sky130_fd_sc_hd__or2_1 eco2_read_revision [list \
    A [pin_net $read_revision D] B [pin_net $info_select Q] X eco2_read_data_10]
reconnect $read_revision D eco2_read_data_10
