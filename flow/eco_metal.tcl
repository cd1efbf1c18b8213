source [file join [file dirname [info script]] eco_common.tcl]

# Every cell, fill and taps too, with its master and place. A change by metal
# alone leaves this record as it was.
proc place_record {} {
    set record [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $record
}

# SPARE COMMANDS
# A spare is taken by its master, nearest to a cell of the logic that it joins.
# Taking it frees its inputs from the group's tie, and the patch then connects
# every pin that it uses. An input that the function leaves over goes back to
# a tie of the same group, low or high.
set used_spares {}

proc spare_group {inst} {
    if {![regexp {^(spare_c[0-9]+_r[0-9]+)_} [$inst getName] -> group]} { error "[$inst getName] is no spare" }
    return $group
}

proc tie_net {inst level} {
    set net [[ord::get_db_block] findNet "[spare_group $inst]_$level"]
    if {$net eq "NULL"} { error "no $level tie for [$inst getName]" }
    return $net
}

proc is_tie_net {net} {
    expr {$net ne "NULL" && [regexp {^spare_c[0-9]+_r[0-9]+_(low|high)$} [$net getName]]}
}

proc nearest_spare {master near} {
    global used_spares
    lassign [$near getLocation] x y
    set best ""
    set distance inf
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master || ![string match spare_* [$inst getName]]} continue
        if {$inst in $used_spares} continue
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && ![is_tie_net [$iterm getNet]]} { set free 0 }
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set free 0 }
        }
        if {!$free} continue
        lassign [$inst getLocation] sx sy
        set d [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$d < $distance} {
            set best $inst
            set distance $d
        }
    }
    return [list $best $distance]
}

# Distance in um from a cell to the nearest free spare of a master.
proc spare_distance {master near} {
    expr {[lindex [nearest_spare $master $near] 1] / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc free_spare {master near} {
    global used_spares
    lassign [nearest_spare $master $near] best distance
    if {$best eq ""} { error "no free spare $master" }
    lappend used_spares $best
    $best setDoNotTouch 0
    foreach iterm [$best getITerms] {
        if {[$iterm isInputSignal]} {
            set net [$iterm getNet]
            $net setDoNotTouch 0
            $iterm disconnect
            $net setDoNotTouch 1
        }
    }
    puts [format "eco: %s, %.0f um from %s" [$best getName] [expr {$distance / double([[ord::get_db_block] getDbUnitsPerMicron])}] [$near getName]]
    return $best
}

# use MASTER NEAR {PIN NET ...}: a net is a net of the database, a name, or
# low or high for the spare's own tie.
proc use {master near connections} {
    set inst [free_spare $master $near]
    foreach {pin value} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "$master has no pin $pin" }
        if {$value in {low high}} {
            set net [tie_net $inst $value]
            $net setDoNotTouch 0
            $iterm connect $net
            $net setDoNotTouch 1
        } else {
            $iterm connect [net_of $value]
        }
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
            error "[$inst getName]/[[$iterm getMTerm] getName] is left open"
        }
    }
    return $inst
}

proc cell {args} { error "a change by metal alone adds no cell" }
proc flop {args} { error "a change by metal alone adds no cell" }

# PATCH
set start_places [place_record]
set start_record [cell_record]
load_chains
global_route -start_incremental
set report_nets {}
source $patch
puts "eco: [llength $used_spares] spare cells taken"
step_done "patch"

# ROUTE
# Only the changed nets lose their wires. Every cell stays, fill included, so
# the router works between them on met1 to met4 and leaves met5 to the grid.
proc route_changed {pass} {
    global start_record bottom_layer top_layer output
    set rerouted [changed_nets $start_record]
    puts "eco: wires of [destroy_wires $rerouted] of [llength $rerouted] changed nets removed"
    end_session $pass
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $output/eco_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
    puts "eco: $violations violations after pass $pass"
    return $violations
}
set violations [route_changed 1]
step_done "route"

# ANTENNAS
# A rewired net that breaks the antenna rule takes the nearest free spare
# diode of its load's group and is routed again, twice at most.
proc antenna_nets {report} {
    set nets {}
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*Net:?\s+(\S+)} $line -> name]} { lappend nets $name }
    }
    close $channel
    return [lsort -unique $nets]
}

set pass 1
while 1 {
    global_connect
    set antennas [check_antennas -report_file $output/eco_antennas.rpt]
    if {$antennas == 0 || $violations > 0} break
    set nets [antenna_nets $output/eco_antennas.rpt]
    if {![llength $nets]} { error "$antennas antenna violations, but no net read from $output/eco_antennas.rpt" }
    if {$pass == 3} { error "$antennas antenna violations after pass $pass on [join $nets]" }
    foreach name $nets {
        set net [[ord::get_db_block] findNet $name]
        set load ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { set load [$iterm getInst] }
        }
        if {$load eq ""} { error "antenna net $name has no load" }
        use sky130_fd_sc_hd__diode_2 $load [list DIODE $net]
    }
    incr pass
    global_route -start_incremental
    set violations [route_changed $pass]
}
if {$violations > 0} {
    write_db $output/eco_failed.odb
    error "detailed routing left $violations violations, in $output/eco_drc.rpt"
}
step_done "antennas"

# CHECKS
# No cell may be added, removed or moved, and no spare changed but those that
# the patch took.
set places [place_record]
if {$places ne $start_places} {
    set changed {}
    dict for {name entry} $places {
        if {![dict exists $start_places $name] || [dict get $start_places $name] ne $entry} { lappend changed $name }
    }
    dict for {name entry} $start_places {
        if {![dict exists $places $name]} { lappend changed $name }
    }
    error "[llength $changed] cells added, removed or moved: [lrange $changed 0 9]"
}
puts "eco: [dict size $places] cells in their start places"

# VIEWS
write_views $output
extract_corners $output/final
set final_summary [corner_summary]
puts "final\n$final_summary"
step_done "views and extraction"

# TIMING
# Without new cells nothing can be repaired here, so a miss at either corner
# or over a slew or load limit stops the stage.
set over [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
proc worst_slack {side} {
    set worst inf
    foreach scene [sta::scenes] {
        set path [lindex [find_timing_paths -path_delay $side -scenes [$scene name] -group_path_count 1 -sort_by_slack] 0]
        if {$path ne ""} { set worst [expr {min($worst, [get_property $path slack])}] }
    }
    return $worst
}
set worst_setup [worst_slack max]
set worst_hold [worst_slack min]

# REPORT
set report $output/final_report.txt
set channel [open $report w]
puts $channel "start, on its own extraction\n$start_summary\n"
puts $channel "final\n$final_summary\n"
puts $channel "router violations $violations, antenna violations $antennas"
puts $channel "[llength $used_spares] spare cells taken: [join [lmap inst $used_spares { $inst getName }]]\n"
close $channel
report_net_paths $report $report_nets
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
if {$over > 0} { error "$over pins over the slew and capacitance limits" }
if {$worst_setup < 0 || $worst_hold < 0} { error "timing missed: setup $worst_setup, hold $worst_hold ns" }

# CHAIN LIST
# The spare flops stay where they are, so the chains are the start's.
set channel [open $output/scan_chains.txt.tmp w]
foreach line [chain_list] { puts $channel [join $line] }
close $channel
file rename -force $output/scan_chains.txt.tmp $output/scan_chains.txt
step_done "report"

file rename -force $output/final.odb.tmp $output/final.odb
