set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform $::env(FLOW_HOME)/platforms/sky130hd
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]

# LIMITS
# The two trees' mean insertion delays may differ by 100 ps at most. The port
# registers' offsets from the mean are printed only, because sign-off's
# clocks check judges them.
set tree_gap_limit 0.100
set clocks {clk axi_clk}
# Asynchronous inputs end at synchronizers, not at port registers.
set asynchronous_inputs {rst_n axi_rst_n}

# DESIGN
define_corners slow fast
foreach {corner library} {slow ss_100C_1v60 fast ff_n40C_1v95} {
    read_liberty -corner $corner $kit/lib/sky130_fd_sc_hd__$library.lib
    foreach lib [lsort [glob $build/macros/*.lib]] { read_liberty -corner $corner $lib }
}
read_db $::env(CHECK_DATABASE)
set clock_tree_built 1
read_sdc constraints/func.sdc
source $platform/setRC.tcl

# A routed database is extracted, a placed one estimated.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} { set routed 1; break }
}
# Each corner takes the kit's rules that sign-off gives it.
if {$routed} {
    set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
    set spef_folder [expr {[info exists ::env(CHECK_SPEF_FOLDER)] ? $::env(CHECK_SPEF_FOLDER) : "build/checks/clock"}]
    file mkdir $spef_folder
    foreach {corner extreme} {slow max fast min} {
        extract_parasitics -ext_model_file $rules.$extreme.calibre
        write_spef $spef_folder/$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $spef_folder/$corner.spef
    }
    set parasitics "extracted with the kit's maximum and minimum rules"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}
puts "database $::env(CHECK_DATABASE), parasitics $parasitics"

# Rising-edge arrival at a pin, midway between early and late, in ns.
proc arrival {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 6 $pin }
    if {![regexp "\\($clock \\^\\) r (\[-0-9.e]+):(\[-0-9.e]+)" $text -> early late]} {
        error "no rising $clock arrival at [get_full_name $pin] at $corner"
    }
    expr {($early + $late) / 2.0}
}

proc summary {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]
}

# SINKS
# Flops only: clock gates and SRAMs are no leaves of the tree.
foreach clock $clocks {
    set sinks($clock) {}
    foreach pin [all_registers -rise_clock $clock -clock_pins -edge_triggered] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro] || [get_property $cell is_clock_gate]} continue
        lappend sinks($clock) $pin
        set name [get_full_name $cell]
        set domain($name) $clock
        set clock_pin($name) $pin
    }
    if {![llength $sinks($clock)]} { error "no flop is clocked by $clock" }
}

# PORT REGISTERS
set inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clocks || $name in $asynchronous_inputs} continue
    lappend inputs $port
}
set ends [find_timing_paths -from $inputs -path_delay max -scenes slow \
              -group_path_count 1000000 -endpoint_path_count 1]
lappend ends {*}[find_timing_paths -to [all_outputs] -path_delay max -scenes slow \
                     -group_path_count 1000000 -endpoint_path_count 1000 -unique_paths_to_endpoint]
set port_cells {}
set port_macros {}
foreach end $ends {
    foreach side {startpoint endpoint} {
        set pin [get_property $end $side]
        if {[get_property $pin is_port]} continue
        set name [get_full_name [get_cells -of_objects $pin]]
        if {[info exists domain($name)]} {
            dict set port_cells $name $domain($name)
        } else {
            dict set port_macros $name 1
        }
    }
}
foreach clock $clocks { set port_sinks($clock) {} }
dict for {name clock} $port_cells {
    lappend port_sinks($clock) $clock_pin($name)
}
foreach clock $clocks {
    if {![llength $port_sinks($clock)]} { error "no port register found on $clock" }
}

# FIGURES
set failures 0
proc judge {ok text} {
    global failures
    if {$ok} {
        puts "pass $text"
    } else {
        puts "FAIL $text"
        incr failures
    }
}

puts ""
puts [format "%-5s %-8s %-14s %6s %8s %8s %8s %8s" corner clock registers count min mean max skew]
set verdicts {}
foreach corner {slow fast} {
    foreach clock $clocks {
        set source [arrival [get_ports $clock] $clock $corner]
        set latency($clock,$corner) [dict create]
        foreach pin $sinks($clock) {
            dict set latency($clock,$corner) $pin [expr {[arrival $pin $clock $corner] - $source}]
        }
        lassign [summary [dict values $latency($clock,$corner)]] count low mean high
        set tree_mean($clock,$corner) $mean
        puts [format "%-5s %-8s %-14s %6d %8.3f %8.3f %8.3f %8.3f" $corner $clock "all sinks" \
                  $count $low $mean $high [expr {$high - $low}]]

        set port_values [lmap pin $port_sinks($clock) { dict get $latency($clock,$corner) $pin }]
        lassign [summary $port_values] count low port_mean high
        puts [format "%-5s %-8s %-14s %6d %8.3f %8.3f %8.3f %8.3f" $corner $clock "port registers" \
                  $count $low $port_mean $high [expr {$high - $low}]]

        set worst 0.0
        set worst_pin ""
        foreach pin $port_sinks($clock) {
            set offset [expr {[dict get $latency($clock,$corner) $pin] - $mean}]
            if {abs($offset) > abs($worst)} {
                set worst $offset
                set worst_pin [get_full_name $pin]
            }
        }
        puts [format "%-5s %-8s worst port register %+.3f ns off the mean at %s" $corner $clock $worst $worst_pin]
    }
    set gap [expr {$tree_mean(clk,$corner) - $tree_mean(axi_clk,$corner)}]
    lappend verdicts [list [expr {abs($gap) <= $tree_gap_limit}] [format \
        "%s mean insertion delay of clk minus axi_clk %+.3f ns, limit %.3f ns" $corner $gap $tree_gap_limit]]
}
puts ""
if {[dict size $port_macros]} {
    puts "note: [dict size $port_macros] port paths end at SRAMs or clock gates, which are not judged"
}
foreach verdict $verdicts { judge {*}$verdict }

puts [expr {$failures ? "CLOCK REPORT FAILED ($failures)" : "CLOCK REPORT PASSED"}]
exit [expr {$failures ? 1 : 0}]
