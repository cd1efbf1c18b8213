# REGISTERS AND NETS
set info_select [register {u_control_registers.select[10]}]
set read_revision [register {u_control_registers.request_read_data[11]}]
for {set bit 0} {$bit < 8} {incr bit} {
    set count($bit) [pin_net [register "u_control_registers.error_count\[$bit\]"] Q]
}
set gate [[ord::get_db_block] findInst u_control_registers.u_error_count_gate.u_gate]
if {$gate eq "NULL"} { error "no error count gate" }

# The gate's enable is a NAND2 of the reset, low, and a NOR2 of the discarded
# frame and the failed word, in whatever pin order synthesis chose, and the
# rise's upper bit reaches the adder from a NAND2 or an AND2 of the discarded
# frame and the failed word. Repair may have put buffers or inverter pairs
# between these cells, so each signal is known by the cell that drives it
# through them. The NOR2 is small, so the new gate takes its own NOR2 of the
# two errors rather than a long wire from it.
proc signal_origin {net} {
    set inverted 0
    while 1 {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return [list [$net getName] $inverted] }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {__(buf|clkbuf)_} $master]} {
            set net [pin_net $inst A]
        } elseif {[regexp {__(inv|clkinv)_} $master]} {
            set inverted [expr {!$inverted}]
            set net [pin_net $inst A]
        } else {
            return [list [$net getName] $inverted]
        }
    }
}

proc origin_cell {net} {
    while 1 {
        set inst [[$net getFirstOutput] getInst]
        if {![regexp {__(buf|clkbuf)_} [[$inst getMaster] getName]]} { return $inst }
        set net [pin_net $inst A]
    }
}

set enable_nand [[[[$gate findITerm GATE] getNet] getFirstOutput] getInst]
if {![string match sky130_fd_sc_hd__nand2_* [[$enable_nand getMaster] getName]]} {
    error "the count's enable is no NAND2"
}
set failed_origin [signal_origin [pin_net [register u_position_output.word_failed] Q]]
foreach pin {A B} {
    set net [pin_net $enable_nand $pin]
    set cell [origin_cell $net]
    if {[string match sky130_fd_sc_hd__nor2_* [[$cell getMaster] getName]]} {
        set no_error $net
        set error_nor $cell
    } else {
        set reset_low $net
    }
}
if {![info exists no_error] || ![info exists reset_low]} { error "the count's enable is no NAND2 of a NOR2 and the reset" }
set others {}
foreach pin {A B} {
    set net [pin_net $error_nor $pin]
    if {[signal_origin $net] eq $failed_origin} {
        set failed $net
    } else {
        lappend others $net
    }
}
if {![info exists failed] || [llength $others] != 1} { error "no NOR2 input of the count's enable is the failed word" }
set discarded [lindex $others 0]
set discarded_origin [signal_origin $discarded]
proc upper_cell {inst} {
    foreach {pattern output} {sky130_fd_sc_hd__nand2_* Y sky130_fd_sc_hd__and2_* X} {
        if {[string match $pattern [[$inst getMaster] getName]]} { return $output }
    }
    return ""
}
set found 0
foreach inst [[ord::get_db_block] getInsts] {
    if {$inst eq $enable_nand} continue
    set upper_pin [upper_cell $inst]
    if {$upper_pin eq "" || [catch {list [signal_origin [pin_net $inst A]] [signal_origin [pin_net $inst B]]} pair]} continue
    if {$pair in [list [list $discarded_origin $failed_origin] [list $failed_origin $discarded_origin]]} {
        set upper [pin_net $inst $upper_pin]
        set upper_inverted [expr {$upper_pin eq "Y"}]
        incr found
    }
}
if {$found != 1} { error "$found NAND2 or AND2 cells of the discarded frame and the failed word, not one" }

# SATURATION
# count[4:1] stand beside the gate and count[7:5] about 140 um away, so one
# AND4 takes each group where it stands, and a flop's small output never runs
# the way between them. At 254 the rise's upper bit is dropped, and the
# adder's own OR of the two errors then adds 1. At 255 the gate stays closed
# and the count holds.
use sky130_fd_sc_hd__and4_2 [register {u_control_registers.error_count[2]}] \
    [list A $count(4) B $count(3) C $count(2) D $count(1) X revc_count_low]
use sky130_fd_sc_hd__and4_2 [register {u_control_registers.error_count[6]}] \
    [list A $count(7) B $count(6) C $count(5) D revc_count_low X revc_count_254]
use sky130_fd_sc_hd__inv_2 $enable_nand [list A revc_count_254 Y revc_count_254_low]
use sky130_fd_sc_hd__nand3_2 $enable_nand [list A $discarded B $failed C revc_count_254_low Y revc_upper_low]
set replacement revc_upper_low
if {!$upper_inverted} {
    use sky130_fd_sc_hd__inv_2 $enable_nand [list A revc_upper_low Y revc_upper]
    set replacement revc_upper
}
foreach iterm [$upper getITerms] {
    if {[$iterm isInputSignal]} { reconnect [$iterm getInst] [[$iterm getMTerm] getName] $replacement }
}
use sky130_fd_sc_hd__nand2_2 $enable_nand [list A revc_count_254 B $count(0) Y revc_count_full_low]
use sky130_fd_sc_hd__inv_2 $enable_nand [list A revc_count_full_low Y revc_count_full]

# The gate stays open through a reset, as every gate with reset registers
# behind it does: reset or (an error and the count not full).
use sky130_fd_sc_hd__nor2_2 $enable_nand [list A $discarded B $failed Y revc_no_error]
use sky130_fd_sc_hd__o21ai_2 $gate [list A1 revc_no_error A2 revc_count_full B1 $reset_low Y revc_enable]
reconnect $gate GATE revc_enable
lappend report_nets revc_upper_low revc_enable

# READ-BACK
# INFO's revision code gains bit 3. The read register stands about 170 um from
# the select register, so a spare buffer beside the select drives the way, and
# it takes over the revision bits of the two ECOs too, whose long wires would
# otherwise load the select register beyond the slew limit. The read
# register's D pin is driven by a small NAND beside it, over 100 um from any
# spare, so the bit is not ORed onto that pin's net. A NAND's output is 1
# wherever one of its inputs is 0, so the select, inverted, is ANDed into the
# input that the strongest cell drives, whose net can bear the spare's load.
set select_buffer [use sky130_fd_sc_hd__buf_2 $info_select [list A [pin_net $info_select Q] X revc_info_select]]
foreach name {eco1_read_revision eco2_read_revision} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "no cell $name" }
    reconnect $inst B revc_info_select
}
set read_driver [[[pin_net $read_revision D] getFirstOutput] getInst]
if {![regexp {__nand[234]_} [[$read_driver getMaster] getName]]} { error "the read register's D pin is driven by no NAND" }
set strongest ""
set strength -1
foreach iterm [$read_driver getITerms] {
    if {![$iterm isInputSignal]} continue
    set driver [[$iterm getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {_([0-9]+)$} [[[$driver getInst] getMaster] getName] -> size]} continue
    if {$size > $strength} {
        set strongest [[$iterm getMTerm] getName]
        set strength $size
    }
}
if {$strongest eq ""} { error "no input of the read register's NAND has a driver" }
set gated_input [pin_net $read_driver $strongest]
use sky130_fd_sc_hd__inv_2 $read_driver [list A revc_info_select Y revc_info_select_low]
use sky130_fd_sc_hd__nand2_2 $read_driver [list A $gated_input B revc_info_select_low Y revc_read_gate_low]
use sky130_fd_sc_hd__inv_2 $read_driver [list A revc_read_gate_low Y revc_read_gate]
reconnect $read_driver $strongest revc_read_gate
