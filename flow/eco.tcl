source [file join [file dirname [info script]] eco_common.tcl]

# Only cells that are new or of another master than in the record may move.
proc hold_unchanged {before} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set name [$inst getName]
        if {![dict exists $before $name]} continue
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
    return $held
}

proc release {held} {
    foreach inst $held { $inst setPlacementStatus PLACED }
}

# The spares stay where they stand through the repairs as well, whose own
# legalisation of the buffers they insert moved a spare by a site in
# revision B of run 42.
proc hold_spares {} {
    set held {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    return $held
}

# PATCH CELLS
set new_cells {}
set new_flops {}

proc cell {master name connections} {
    global new_cells
    set library_cell [[ord::get_db] findMaster $master]
    if {$library_cell eq "NULL"} { error "no cell $master" }
    set clash [[ord::get_db_block] findNet $name]
    if {$clash ne "NULL"} { $clash rename ${name}_net }
    set inst [odb::dbInst_create [ord::get_db_block] $library_cell $name]
    if {$inst eq "NULL"} { error "a cell $name exists already" }
    foreach {pin value} $connections {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} { error "$master has no pin $pin" }
        $iterm connect [net_of $value]
    }
    lappend new_cells $inst
    return $inst
}

# A new flop is stitched into a scan chain once it is placed.
proc flop {master name connections} {
    global new_flops
    set inst [cell $master $name $connections]
    lappend new_flops $inst
    return $inst
}

# FILL REMOVAL
# remove_fillers takes only the kit's spacer cells and leaves the decap cells,
# which the legaliser would then move about, so every cell of the fill list
# goes.
proc remove_fill {} {
    global filler_cells
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        foreach pattern $filler_cells {
            if {[string match $pattern $master]} {
                odb::dbInst_destroy $inst
                incr count
                break
            }
        }
    }
    return $count
}

# PATCH
puts "eco: [remove_fill] fill and decap cells removed"
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set start_record [cell_record]
set start_spares [spare_record]
global_route -start_incremental
set report_nets {}
source $patch
global_connect
puts "eco: [llength $new_cells] new cells, of which [llength $new_flops] flops"
step_done "patch"

# FIRST PLACES
# Each new cell starts at the mean of its nets' centres, each net taken at the
# mean of its pins on placed cells. Nets of more than 50 pins (resets) would
# pull every cell to the middle of the block and are left out. The logic is
# placed first, over a few rounds that let cells which only meet other new
# cells follow them, and the new flops last, so that a far flop does not pull
# the logic away from the registers it serves.
proc centroid {inst} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getITermCount] > 50} continue
        set net_x 0.0
        set net_y 0.0
        set pins 0
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst eq $inst} continue
            if {[$other_inst getPlacementStatus] in {NONE UNPLACED}} continue
            lassign [pin_center $other] px py
            set net_x [expr {$net_x + $px}]
            set net_y [expr {$net_y + $py}]
            incr pins
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set net_x [expr {$net_x + ([$box xMin] + [$box xMax]) / 2}]
            set net_y [expr {$net_y + ([$box yMin] + [$box yMax]) / 2}]
            incr pins
        }
        if {$pins == 0} continue
        set sum_x [expr {$sum_x + $net_x / $pins}]
        set sum_y [expr {$sum_y + $net_y / $pins}]
        incr count
    }
    if {$count == 0} { return {} }
    list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

proc place_at_centroid {inst} {
    set centre [centroid $inst]
    if {$centre eq ""} { return 0 }
    lassign $centre x y
    set master [$inst getMaster]
    $inst setLocation [expr {round($x - [$master getWidth] / 2)}] [expr {round($y - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    return 1
}

# A new flop sits among the other registers of its clock leaf, so that the
# frozen leaf keeps its short wires. Placed at the centre of its logic, the
# tie hold's history flops lengthened the leaf of the frame settings to a
# clock slew of 339 ps at the typical corner, against sign-off's 150 ps.
proc place_on_clock_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || ![$other isInputSignal]} continue
        if {[$other_inst getPlacementStatus] in {NONE UNPLACED}} continue
        lassign [pin_center $other] px py
        set sum_x [expr {$sum_x + $px}]
        set sum_y [expr {$sum_y + $py}]
        incr sinks
    }
    if {$sinks == 0} { error "the clock leaf of [$inst getName] has no placed register" }
    set master [$inst getMaster]
    $inst setLocation [expr {round($sum_x / $sinks - [$master getWidth] / 2)}] \
        [expr {round($sum_y / $sinks - [$master getHeight] / 2)}]
    $inst setPlacementStatus PLACED
}

set logic {}
foreach inst $new_cells {
    if {$inst ni $new_flops} { lappend logic $inst }
}
for {set round 0} {$round < 6} {incr round} {
    foreach inst $logic { place_at_centroid $inst }
}
foreach inst $new_flops { place_on_clock_leaf $inst }
foreach inst $new_cells {
    if {[$inst getPlacementStatus] ne "PLACED"} { error "[$inst getName] joins no placed cell" }
}

load_chains

# A new flop goes ahead of the nearest flop of a chain of its clock, whose
# clock domain is that of a flop on the same clock net. It takes over that
# flop's scan input and scan enable, and feeds it from its own output.
proc clock_of {inst} {
    global chain_of chain_clock
    foreach iterm [[pin_net $inst CLK] getITerms] {
        set other [$iterm getInst]
        if {[dict exists $chain_of $other]} { return [dict get $chain_clock [dict get $chain_of $other]] }
    }
    error "no chain flop shares the clock of [$inst getName]"
}

proc join_chain {inst} {
    global chain_of chain_clock
    set clock [clock_of $inst]
    lassign [$inst getLocation] x y
    set next ""
    set best inf
    dict for {other chain} $chain_of {
        if {[dict get $chain_clock $chain] ne $clock} continue
        if {[string match spare_* [$other getName]]} continue
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$distance < $best} {
            set next $other
            set best $distance
        }
    }
    [$inst findITerm SCD] connect [pin_net $next SCD]
    [$inst findITerm SCE] connect [pin_net $next SCE]
    reconnect $next SCD [pin_net $inst Q]
    dict set chain_of $inst [dict get $chain_of $next]
    puts "eco: [$inst getName] joins chain [dict get $chain_of $next] ahead of [$next getName]"
}

foreach inst $new_flops { join_chain $inst }

# LEGALISATION
set held [hold_unchanged $start_record]
detailed_placement -max_displacement $max_displacement
release $held
check_placement
step_done "placement"

# FIRST ROUTE
# Fill goes in before each detailed route, so that the router keeps its wires
# clear of it. The tie cells' padding serves only the legalisation of logic.
proc fill_and_route {pass} {
    global filler_cells bottom_layer top_layer output
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 0 -right 0
    filler_placement $filler_cells
    global_connect
    check_placement
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $output/eco_drc.rpt -verbose 1
    set violations [detailed_route_num_drvs]
    puts "eco: $violations violations after pass $pass"
    return $violations
}

set rerouted [changed_nets $start_record]
puts "eco: wires of [destroy_wires $rerouted] of [llength $rerouted] changed nets removed"
end_session 1
fill_and_route 1
step_done "first route"

# REPAIR ON EXTRACTED WIRES
# The repair keeps the flow's margins but not the compare's reserve of setup
# slack, which was kept for the first change. Its options that keep cells in
# place and logic as it is come from the tool's own file.
extract_corners $output/eco_route
set routed_summary [corner_summary]
puts "routed\n$routed_summary"
step_done "extraction"

remove_fill
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
set routed_record [cell_record]
global_route -start_incremental
set spares [hold_spares]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin {*}[tool_options repair_timing]
set held [hold_unchanged $routed_record]
detailed_placement -max_displacement $max_displacement
release $held
release $spares
check_placement
set rerouted [changed_nets $routed_record]
puts "eco: wires of [destroy_wires $rerouted] of [llength $rerouted] changed nets removed"
end_session 2
step_done "repair"

# SECOND ROUTE
set violations [fill_and_route 2]
step_done "second route"

# FURTHER ROUTES
# A route can lead a net that the patch did not touch round a crowded place.
# The second route of the first ECO on run 13 left a compare net at 1.5 ns of
# slew so. Pins over the slew or capacitance limits are repaired on the
# extracted wires and the changed nets routed again, twice at most. This
# repair keeps no margin, because with the stage's 20% it buffered 24 nets
# that met the limits and cost the compare 0.9 ns of setup.
set pass 2
while {$violations == 0} {
    extract_corners $output/eco_check
    set over [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    if {$over == 0} break
    if {$pass == 4} { error "$over pins over the slew and capacitance limits after route $pass" }
    puts "eco: $over pins over the slew and capacitance limits after route $pass"
    remove_fill
    set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
    set checked_record [cell_record]
    global_route -start_incremental
    set spares [hold_spares]
    repair_design -slew_margin 0 -cap_margin 0
    repair_timing -setup -hold -setup_margin 0 -hold_margin 0 {*}[tool_options repair_timing]
    set held [hold_unchanged $checked_record]
    detailed_placement -max_displacement $max_displacement
    release $held
    release $spares
    check_placement
    set rerouted [changed_nets $checked_record]
    puts "eco: wires of [destroy_wires $rerouted] of [llength $rerouted] changed nets removed"
    incr pass
    end_session $pass
    set violations [fill_and_route $pass]
    step_done "route $pass"
}
global_connect
set antennas [check_antennas -report_file $output/eco_antennas.rpt]
if {$violations > 0} {
    write_db $output/eco_failed.odb
    error "detailed routing left $violations violations, in $output/eco_drc.rpt"
}

check_spares $start_spares

# VIEWS
write_views $output

# EXTRACTION
extract_corners $output/final
step_done "views and extraction"

# REPORT
set report $output/final_report.txt
set channel [open $report w]
puts $channel "start, on its own extraction\n$start_summary\n"
puts $channel "after the first route\n$routed_summary\n"
puts $channel "final\n[corner_summary]\n"
puts $channel "router violations $violations, antenna violations $antennas"
puts $channel "[llength $new_cells] cells from the patch, [llength $new_flops] of them flops\n"
close $channel
report_net_paths $report $report_nets
tee -append -file $report {report_clock_skew -digits 3}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
foreach corner {slow fast} {
    foreach side {max min} {
        tee -append -file $report [list report_checks -path_delay $side -scenes $corner -group_path_count 5 \
                                       -sort_by_slack -format end -digits 3]
    }
}

# CHAIN LIST
set chains [chain_list]
set channel [open $output/scan_chains.txt.tmp w]
foreach line $chains { puts $channel [join $line] }
close $channel
file rename -force $output/scan_chains.txt.tmp $output/scan_chains.txt
set channel [open $report a]
puts $channel "\nchain clock before after"
foreach before $start_chains after $chains {
    puts $channel [format "%5d %-7s %6d %5d" [lindex $after 0] [lindex $after 1] [lindex $before 2] [lindex $after 2]]
}
close $channel
step_done "report"

file rename -force $output/final.odb.tmp $output/final.odb
