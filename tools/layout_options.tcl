# Options of laypnr's own, by the command that takes them. The flow's settings
# give the values.
proc tool_options {command} {
    switch $command {
        clock_tree_synthesis {
            # Without a limit the tree builder spends skew on timing, which
            # moves the port registers off the mean arrival.
            return [list -max_skew $::clock_skew_limit]
        }
        global_placement {
            return [list -random_seed $::place_seed]
        }
        repair_timing {
            # An ECO's repair keeps the start's cells where they stand, the
            # clock tree with them, rebuilds no logic and changes only cells
            # of failing paths. Without the last two options it resized 17,870
            # cells, and padded 2,456 hold ends that met the margin with 2,352
            # buffers.
            return {-skip_cell_moves -skip_remap -few_cells -hold_missed_only}
        }
        default { return {} }
    }
}

# Has the global router route the given signal nets again at the end of the
# open incremental session. The router reroutes a net in such a session only
# where something of the net changes, and a load pin taken off and put back
# counts as no change. A net's own layer range, set to the flow's signal
# layers (which leaves its routes free) or reset, counts as one. Each call
# turns the range on for the nets that lack it and off for the others, so
# that every net named changes.
set ::reroute_ranged [dict create]
proc reroute_nets {nets} {
    set on {}
    set off {}
    foreach name $nets {
        if {[dict exists $::reroute_ranged $name]} {
            lappend off $name
            dict unset ::reroute_ranged $name
        } else {
            lappend on $name
            dict set ::reroute_ranged $name 1
        }
    }
    foreach {names option} [list $on [list -layers $::signal_layers] $off -reset] {
        if {![llength $names]} continue
        set found [get_nets $names]
        if {[llength $found] != [llength $names]} {
            error "reroute_nets: [llength $names] nets named, [llength $found] found"
        }
        set_net_routing {*}$option $found
    }
}
