# REGISTER PORT
set perform [register u_control_registers.perform]
set enable [register u_control_registers.enable]
set control_select [register {u_control_registers.select[0]}]
set info_select [register {u_control_registers.select[10]}]

# The AXI side's held request is taken from the copy nearest to the control
# registers, where the base logic already brought it.
set request_write [nearest_copy [pin_net [register u_axi_lite_slave.request_write] Q] $perform]
set strobe [nearest_copy [pin_net [register {u_axi_lite_slave.request_write_strobe[1]}] Q] $perform]
set data [nearest_copy [pin_net [register {u_axi_lite_slave.request_write_data[8]}] Q] $perform]

# CONTROL.TIE_HOLD
set tie_hold [flop [[$enable getMaster] getName] {u_control_registers.tie_hold$_DFF_PP0_} [list \
    CLK [pin_net $perform CLK] RESET_B [pin_net $enable RESET_B] D eco1_tie_hold_next Q u_control_registers.tie_hold]]
cell sky130_fd_sc_hd__and4_1 eco1_tie_hold_write [list \
    A [pin_net $perform Q] B $request_write C [pin_net $control_select Q] D $strobe X eco1_tie_hold_write]
cell sky130_fd_sc_hd__mux2_1 eco1_tie_hold_next [list \
    A0 u_control_registers.tie_hold A1 $data S eco1_tie_hold_write X eco1_tie_hold_next]

# READ-BACK
# CONTROL bit 8 reads tie_hold, and INFO's revision code gains bit 1.
set read_tie_hold [register {u_control_registers.request_read_data[8]}]
cell sky130_fd_sc_hd__a21o_1 eco1_read_tie_hold [list \
    A1 [pin_net $control_select Q] A2 u_control_registers.tie_hold B1 [pin_net $read_tie_hold D] X eco1_read_data_8]
reconnect $read_tie_hold D eco1_read_data_8

set read_revision [register {u_control_registers.request_read_data[9]}]
cell sky130_fd_sc_hd__or2_1 eco1_read_revision [list \
    A [pin_net $read_revision D] B [pin_net $info_select Q] X eco1_read_data_9]
reconnect $read_revision D eco1_read_data_9

# FRAME COPIES
# The enable and the history are copied at the sweep start on the settings'
# own clock gate, beside frame_score_shift.
set copy [register {u_frame_control.frame_score_shift[0]}]
set copy_master [[$copy getMaster] getName]
flop $copy_master {u_frame_control.frame_tie_hold$_DFF_P_} [list \
    CLK [pin_net $copy CLK] D u_control_registers.tie_hold Q u_frame_control.frame_tie_hold]
for {set bit 0} {$bit < 3} {incr bit} {
    set orientation [register "u_correlator.frame_orientation\[$bit\]"]
    flop $copy_master "u_frame_control.frame_history\\\[$bit\\\]\$_DFF_P_" [list \
        CLK [pin_net $copy CLK] D [pin_net $orientation Q] Q "u_frame_control.frame_history\\\[$bit\\\]"]
}
set history {u_frame_control.frame_history\[0\] u_frame_control.frame_history\[1\] u_frame_control.frame_history\[2\]}

# HELD SCORE
# The scores are flattened, so orientation k's bit i is compare_score[11k+i].
# Each 8:1 select is two 4:1 selects on history bits 1:0 and a 2:1 on bit 2.
proc select_orientation {name inputs} {
    global history
    lassign $history h0 h1 h2
    cell sky130_fd_sc_hd__mux4_1 ${name}_low [list \
        A0 [lindex $inputs 0] A1 [lindex $inputs 1] A2 [lindex $inputs 2] A3 [lindex $inputs 3] \
        S0 $h0 S1 $h1 X ${name}_low]
    cell sky130_fd_sc_hd__mux4_1 ${name}_high [list \
        A0 [lindex $inputs 4] A1 [lindex $inputs 5] A2 [lindex $inputs 6] A3 [lindex $inputs 7] \
        S0 $h0 S1 $h1 X ${name}_high]
    cell sky130_fd_sc_hd__mux2_2 $name [list A0 ${name}_low A1 ${name}_high S $h2 X $name]
}

for {set bit 0} {$bit < 11} {incr bit} {
    set scores {}
    for {set orientation 0} {$orientation < 8} {incr orientation} {
        lappend scores [pin_net [register "u_correlator.compare_score\[[expr {11 * $orientation + $bit}]\]"] Q]
    }
    select_orientation eco1_held_score_$bit $scores
}
set polarities {}
for {set orientation 0} {$orientation < 8} {incr orientation} {
    lappend polarities [pin_net [register "u_correlator.compare_polarity\[$orientation\]"] Q]
}
select_orientation eco1_held_polarity $polarities

# TIE
# Exactly one orientation wins the compare, and its score is the one that the
# entry's score bits carry. The winner's index, on the D pins of the entry's
# orientation bits, settles about 1 ns before those score bits, which leave
# too little time for an 11-bit equality behind them. So every orientation's
# score is compared with the held score ahead of the compare's result, with
# the enable, and the winner's result is then selected by its index.
# Orientation 7 needs no comparison. When it wins it beats every lower score
# strictly, so it ties only with itself, and then the held entry is the one
# that it wins with.
set winner {}
for {set bit 0} {$bit < 3} {incr bit} {
    lappend winner [pin_net [register "u_correlator.entry\[$bit\]"] D]
}
for {set orientation 0} {$orientation < 7} {incr orientation} {
    set equal {}
    for {set bit 0} {$bit < 11} {incr bit} {
        set score [pin_net [register "u_correlator.compare_score\[[expr {11 * $orientation + $bit}]\]"] Q]
        set name eco1_score_equal_${orientation}_$bit
        cell sky130_fd_sc_hd__xnor2_1 $name [list A eco1_held_score_$bit B $score Y $name]
        lappend equal $name
    }
    lappend equal u_frame_control.frame_tie_hold
    for {set group 0} {$group < 3} {incr group} {
        set name eco1_tie_group_${orientation}_$group
        lassign [lrange $equal [expr {4 * $group}] [expr {4 * $group + 3}]] a b c d
        cell sky130_fd_sc_hd__nand4_1 $name [list A $a B $b C $c D $d Y $name]
    }
    cell sky130_fd_sc_hd__nor3_1 eco1_tie_$orientation [list \
        A eco1_tie_group_${orientation}_0 B eco1_tie_group_${orientation}_1 C eco1_tie_group_${orientation}_2 \
        Y eco1_tie_$orientation]
}

# The winner's result is picked by nand gates on its index and the index's
# complement, since a 4:1 select takes 1.2 ns from its select pins at the slow
# corner. Both senses of the tie come out of the last level.
for {set bit 0} {$bit < 3} {incr bit} {
    cell sky130_fd_sc_hd__inv_2 eco1_winner_n_$bit [list A [lindex $winner $bit] Y eco1_winner_n_$bit]
}
for {set orientation 0} {$orientation < 7} {incr orientation} {
    set index {}
    for {set bit 0} {$bit < 3} {incr bit} {
        lappend index [expr {$orientation >> $bit & 1 ? [lindex $winner $bit] : "eco1_winner_n_$bit"}]
    }
    lassign $index b c d
    cell sky130_fd_sc_hd__nand4_1 eco1_tie_pick_$orientation [list \
        A eco1_tie_$orientation B $b C $c D $d Y eco1_tie_pick_$orientation]
}
cell sky130_fd_sc_hd__nand4_1 eco1_held_tie_low [list \
    A eco1_tie_pick_0 B eco1_tie_pick_1 C eco1_tie_pick_2 D eco1_tie_pick_3 Y eco1_held_tie_low]
cell sky130_fd_sc_hd__nand3_1 eco1_held_tie_high [list \
    A eco1_tie_pick_4 B eco1_tie_pick_5 C eco1_tie_pick_6 Y eco1_held_tie_high]
cell sky130_fd_sc_hd__or2_2 eco1_held_tie [list A eco1_held_tie_low B eco1_held_tie_high X eco1_held_tie]
cell sky130_fd_sc_hd__nor2_2 eco1_held_tie_n [list A eco1_held_tie_low B eco1_held_tie_high Y eco1_held_tie_n]
lappend report_nets eco1_held_tie

# ENTRY
# On a held tie the polarity and orientation bits 2:0 come from the history.
# Bit 3 of the orientation is tied low for eight orientations and stays.
foreach {bit held} [list 4 eco1_held_polarity 2 [lindex $history 2] 1 [lindex $history 1] 0 [lindex $history 0]] {
    set entry [register "u_correlator.entry\[$bit\]"]
    cell sky130_fd_sc_hd__a22o_1 eco1_entry_select_$bit [list \
        A1 eco1_held_tie A2 $held B1 eco1_held_tie_n B2 [pin_net $entry D] X eco1_entry_$bit]
    reconnect $entry D eco1_entry_$bit
}

# FRAME ORIENTATION
# The sweep's first entry loads the orientation registers whatever its score.
# The score registers stay as they are, because they start at 0.
set sweep_start [pin_net [register u_frame_control.sweep_start] Q]
set map_write {}
for {set bit 0} {$bit < 4} {incr bit} {
    lappend map_write [pin_net [register "u_correlator.map_write\[$bit\]"] Q]
}
set first_orientation [register {u_correlator.best_orientation[0]}]
flop [[$first_orientation getMaster] getName] {u_correlator.best_empty$_DFF_P_} [list \
    CLK [pin_net $first_orientation CLK] D eco1_best_empty_next Q u_correlator.best_empty]
lassign $map_write write_0 write_1 write_2 write_3
cell sky130_fd_sc_hd__or4_1 eco1_entry_valid [list A $write_0 B $write_1 C $write_2 D $write_3 X eco1_entry_valid]
cell sky130_fd_sc_hd__and2b_1 eco1_best_empty_hold [list \
    A_N eco1_entry_valid B u_correlator.best_empty X eco1_best_empty_hold]
cell sky130_fd_sc_hd__or2_1 eco1_best_empty_next [list \
    A $sweep_start B eco1_best_empty_hold X eco1_best_empty_next]
cell sky130_fd_sc_hd__and3b_1 eco1_first_entry [list \
    A_N $sweep_start B u_correlator.best_empty C eco1_entry_valid X eco1_first_entry]
for {set bit 0} {$bit < 4} {incr bit} {
    set orientation [register "u_correlator.best_orientation\[$bit\]"]
    cell sky130_fd_sc_hd__mux2_1 eco1_best_orientation_$bit [list \
        A0 [pin_net $orientation D] A1 [pin_net [register "u_correlator.entry\[$bit\]"] Q] \
        S eco1_first_entry X eco1_best_orientation_$bit]
    reconnect $orientation D eco1_best_orientation_$bit
}
