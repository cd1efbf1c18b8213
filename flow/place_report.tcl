source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings place.tcl]
open_stage place_detail

estimate_parasitics -placement
set report [file join $build place_report.txt]

# TIMING
tee -file $report {report_wns -digits 3}
tee -append -file $report {report_tns -digits 3}
tee -append -file $report {report_worst_slack -min -digits 3}
tee -append -file $report [list report_checks -path_delay max -group_path_count $report_paths -format end -digits 3]

# COMPARE
set compare [get_cells $compare_registers]
if {![llength $compare]} { error "no register matches $compare_registers" }
set slack [get_property [lindex [find_timing_paths -path_delay max -from $compare] 0] slack]
set channel [open $report a]
puts $channel [format "\ncompare slack %.3f ns from %d registers (at least %.1f ns)" $slack [llength $compare] $compare_slack]
close $channel

# WORST ENDPOINTS BY UNIT
# The unit of a register is its instance path without the register itself.
set units {}
foreach path [find_timing_paths -path_delay max -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_full_name [get_property $path endpoint]]
    set unit "(ports)"
    if {[regexp {^(.*)/[^/]+$} $pin -> inst]} {
        set unit "(top)"
        regexp {^(.*)\.[^.]+$} $inst -> unit
        regexp {^(.*)/[^/]+$} $inst -> unit
    }
    set slack [get_property $path slack]
    if {![dict exists $units $unit]} {
        dict set units $unit [list 0 $slack]
        dict set worst_paths $unit $path
    }
    lassign [dict get $units $unit] count worst
    dict set units $unit [list [incr count] [expr {min($worst, $slack)}]]
}
set channel [open $report a]
puts $channel "\nfailing endpoints by unit (of the worst 2000)"
foreach unit [lsort -real -index 1 [lmap {unit value} $units { list $unit [lindex $value 1] [lindex $value 0] }]] {
    lassign $unit name worst count
    puts $channel [format "%-40s %6d endpoints, worst %8.3f ns" $name $count $worst]
}
puts $channel "\nworst path of each unit"
foreach unit [lsort -real -index 1 [lmap {unit value} $units { list $unit [lindex $value 1] }]] {
    set path [dict get $worst_paths [lindex $unit 0]]
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set clocks "[get_name [get_property $path startpoint_clock]] to [get_name [get_property $path endpoint_clock]]"
    set levels [llength [get_property $path points]]
    puts $channel [format "%8.3f ns  %s  %s -> %s (%d pins)" [lindex $unit 1] $clocks \
                       [get_full_name $start] [get_full_name $end] $levels]
}

# UTILIZATION
# Cells and taps plus macros over the core, as sign-off counts it.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[$master getName] eq $tap_master} { incr taps } else { incr cells }
    }
}
puts $channel [format "\ncells %d and taps %d, their area %.0f um2, macro area %.0f um2, core %.0f um2" \
                   $cells $taps $cell_area $macro_area $core_area]
puts $channel [format "utilization %.2f%% (start %d%%)" \
                   [expr {100 * ($cell_area + $macro_area) / $core_area}] $utilization_start]
close $channel

# WORST PATHS
tee -append -file $report [list report_checks -path_delay max -group_path_count $report_paths \
                               -format full_clock_expanded -fields {slew cap fanout} -digits 3]
