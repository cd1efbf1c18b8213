set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform $::env(FLOW_HOME)/platforms/sky130hd
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set views $build/macros
set sdc constraints/func.sdc

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# TOOL OPTIONS
# Options that only the installed layout tool takes come from its own file,
# which the make include names, so that the stages stay portable.
proc tool_options {command} { return {} }
proc reroute_nets {nets} { error "the layout tool's options give no way to route chosen nets again" }
if {[info exists ::env(LAYOUT_OPTIONS)]} { source $::env(LAYOUT_OPTIONS) }

# LIBRARIES
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $views/*.lef]] { read_lef $lef }
# Stages from the clock tree on set two_corners and also time the fast corner,
# where hold is repaired. The SRAMs have the typical view at both.
if {[info exists two_corners] && $two_corners} {
    define_corners slow fast
    foreach {corner library} {slow ss_100C_1v60 fast ff_n40C_1v95} {
        read_liberty -corner $corner $kit/lib/sky130_fd_sc_hd__$library.lib
        foreach lib [lsort [glob $views/*.lib]] { read_liberty -corner $corner $lib }
    }
} else {
    read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
    foreach lib [lsort [glob $views/*.lib]] { read_liberty $lib }
}

# and2_0 breaks npc.2 beside some neighbours in the kit's DRC deck, and probe
# and low-power cells have no place in this block. Hold repair after the tree
# chose and2_0 130 times while the bar held through placement only.
set_dont_use {sky130_fd_sc_hd__and2_0 sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*}

source [file join [file dirname [info script]] settings floorplan.tcl]

proc open_stage {name} {
    global build sdc platform signal_layers clock_layers
    read_db $build/$name.odb
    read_sdc $sdc
    # scan_en and test_mode are left free in the flow, so that the shift paths
    # and the reset pins' bypass of the synchronisers, which sign-off bounds in
    # scan mode, are repaired with the functional ones.
    unset_case_analysis [get_ports {scan_en test_mode}]
    source $platform/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb.tmp
    file rename -force $build/$name.odb.tmp $build/$name.odb
}

# Worst slack, total negative slack and failing endpoints of each corner.
proc corner_summary {} {
    set lines {}
    foreach corner [lmap scene [sta::scenes] { $scene name }] {
        foreach {side check} {max setup min hold} {
            set failing [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1000000 \
                             -endpoint_path_count 1 -slack_max 0]
            set total 0.0
            foreach path $failing { set total [expr {$total + [get_property $path slack]}] }
            set worst [get_property [lindex [find_timing_paths -path_delay $side -scenes $corner \
                                                 -group_path_count 1 -sort_by_slack] 0] slack]
            lappend lines [format "%-5s %-5s worst %8.3f ns  total %10.3f ns  failing %6d" \
                               $corner $check $worst $total [llength $failing]]
        }
    }
    return [join $lines \n]
}

# Extra setup uncertainty at the compare's endpoints while repairs run. It is
# taken off again before any report.
proc compare_margin {on} {
    global compare_endpoints compare_uncertainty
    set clocks [get_pins -of_objects [get_cells $compare_endpoints] -filter "direction == input && is_clock"]
    if {$on} {
        set_clock_uncertainty -setup $compare_uncertainty $clocks
    } else {
        unset_clock_uncertainty -setup $clocks
    }
}

# Delay cells at the axi_clk pin bring the mean arrival of its registers to
# that of clk at the slow corner, less the aim, largest cells first. The
# update script renews the parasitics after each change. A larger cell that overshoots comes
# out again for the next size, and the smallest only where it leaves a larger
# gap than it closed.
proc clock_gap {corner} {
    expr {[mean_clock_arrival clk $corner] - [mean_clock_arrival axi_clk $corner]}
}

proc balance_axi_clock {update aim} {
    global balance_cells balance_limit
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set pin [[$block findBTerm axi_clk] getBBox]
    set location [list [expr {double([[$block getCoreArea] xMin]) / $micron + 5.0}] \
                       [expr {double([$pin yMin] + [$pin yMax]) / 2 / $micron}]]
    set port_net [get_full_name [get_nets -of_objects [get_ports axi_clk]]]
    set gap [expr {[clock_gap slow] - $aim}]
    puts [format "balance: clk after axi_clk by %.3f ns at slow, %.3f ns at fast, aim %.3f ns" \
              [clock_gap slow] [clock_gap fast] $aim]
    set balance {}
    foreach cell $balance_cells {
        while {$gap > 0} {
            if {[llength $balance] == $balance_limit} { error "axi_clk still $gap ns ahead after $balance_limit delay cells" }
            set inserted [insert_buffer -net $port_net -buffer_cell $cell -location $location \
                              -buffer_name axi_clk_balance -net_name axi_clk_balance]
            eval $update
            set next [expr {[clock_gap slow] - $aim}]
            set last [expr {$cell eq [lindex $balance_cells end]}]
            if {$next < 0 && (!$last || -$next > $gap)} {
                # remove_buffers with no name would strip every buffer.
                set name [get_full_name $inserted]
                if {$name eq ""} { error "no name for the last balance cell" }
                remove_buffers $name
                eval $update
                break
            }
            lappend balance $inserted
            set gap $next
        }
    }
    if {[llength $balance]} { set_dont_touch $balance }
    puts [format "balance: %d delay cells, clk after axi_clk by %.3f ns at slow, %.3f ns at fast" \
              [llength $balance] [clock_gap slow] [clock_gap fast]]
}
