# ROUNDS OF REROUTING AT OVERFULL GCELL EDGES
# The global router ends its rip-up rounds on its own, with gcell edges still
# over the adjusted capacity, as soon as each such edge keeps free tracks,
# whatever round limit it is given (runs 15 and 18). Its incremental sessions
# go on from there: where a session leaves edges over, it routes the session's
# nets again together with the nets around them. These procedures run such
# sessions in rounds, each on the nets that pass the edges still over, until
# none is left. Where a round gains nothing, the next one also takes the nets
# of the cells within a widening reach of those edges. Cells, pins, netlist
# and layer adjustments stay as they are.

# The router keeps the edges over the adjusted capacity of its last session as
# markers. A route that leaves no edge over stores none and leaves the old
# ones, so they are taken off before each session.
proc clear_overflow_markers {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category ne "NULL"} { odb::dbMarkerCategory_destroy $category }
}

proc overflow_markers {} {
    set category [[ord::get_db_block] findMarkerCategory "Global route"]
    if {$category eq "NULL"} { return {} }
    set markers {}
    foreach kind [$category getMarkerCategories] {
        lappend markers {*}[$kind getMarkers]
    }
    if {[llength $markers] != [$category getMarkerCount]} {
        error "reroute: [$category getMarkerCount] global-route markers, [llength $markers] read"
    }
    return $markers
}

# Counts the edges over the adjusted capacity of the routes in memory, by an
# incremental session that changes nothing.
proc count_overflow {} {
    clear_overflow_markers
    global_route -start_incremental
    global_route -end_incremental
    return [llength [overflow_markers]]
}

# Cells by 10 um square of the die, for the nets near an edge.
proc cells_by_square {} {
    set block [ord::get_db_block]
    set micron [$block getDbUnitsPerMicron]
    set squares [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        dict lappend squares [list [expr {[$box xMin] / (10 * $micron)}] \
                                   [expr {[$box yMin] / (10 * $micron)}]] $inst
    }
    return $squares
}

proc nets_near {squares box reach} {
    set micron [[ord::get_db_block] getDbUnitsPerMicron]
    set x1 [expr {int(([$box xMin] / double($micron) - $reach) / 10)}]
    set x2 [expr {int(([$box xMax] / double($micron) + $reach) / 10)}]
    set y1 [expr {int(([$box yMin] / double($micron) - $reach) / 10)}]
    set y2 [expr {int(([$box yMax] / double($micron) + $reach) / 10)}]
    set nets {}
    for {set i $x1} {$i <= $x2} {incr i} {
        for {set j $y1} {$j <= $y2} {incr j} {
            if {![dict exists $squares [list $i $j]]} continue
            foreach inst [dict get $squares [list $i $j]] {
                foreach pin [$inst getITerms] {
                    set net [$pin getNet]
                    if {$net ne "NULL"} { lappend nets $net }
                }
            }
        }
    }
    return $nets
}

# Signal nets with two pins or more, by name.
proc routable_names {nets} {
    set names {}
    foreach net [lsort -unique $nets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getITermCount] + [$net getBTermCount] > 1} {
            lappend names [$net getName]
        }
    }
    return [lsort -unique $names]
}

# Runs up to ROUNDS rounds and prints the count that the stage's check reads.
proc reroute_overfull {stage rounds reach_step} {
    set edges [count_overflow]
    puts "reroute: $edges gcell edges over the adjusted capacity before the rounds"
    set squares [cells_by_square]
    set reach 0
    set round 0
    while {$edges > 0 && $round < $rounds} {
        incr round
        set nets {}
        foreach marker [overflow_markers] {
            lappend nets {*}[$marker getSources]
            if {$reach > 0} { lappend nets {*}[nets_near $squares [$marker getBBox] $reach] }
        }
        set names [routable_names $nets]
        clear_overflow_markers
        global_route -start_incremental
        reroute_nets $names
        global_route -end_incremental
        set last $edges
        set edges [llength [overflow_markers]]
        puts "reroute: round $round, [llength $names] nets, reach $reach um, $edges edges over"
        if {$edges >= $last} { set reach [expr {$reach + $reach_step}] }
    }
    # The count again, from a session that changes nothing.
    set edges [count_overflow]
    puts "route_overflow $stage: $edges gcell edges over the adjusted capacity after $round rounds"
    return $edges
}
