source [file join [file dirname [info script]] .. flow settings route.tcl]
set start $::env(ECO_START)
set output $::env(ECO_OUTPUT)

# LIMITS
# The specification's limits for each ECO, against the start's placed cells.
set added_limit 250
set moved_share 0.01

# CELLS
# Every placed cell counts but fill, decap and taps, which carry no logic and
# which the fill step replaces wherever it likes. A cell is known by its
# instance name. Added and removed cells are names found on one side only, a
# resized cell keeps its name under another master, and a moved cell keeps its
# name at another place or orientation, whatever its master.
proc placed_cells {database} {
    global physical_cells
    read_db $database
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![$inst isPlaced]} continue
        set master [[$inst getMaster] getName]
        set physical 0
        foreach pattern $physical_cells {
            if {[string match $pattern $master]} { set physical 1 }
        }
        if {$physical} continue
        dict set cells [$inst getName] [list $master [$inst getLocation] [$inst getOrient]]
    }
    ord::clear
    return $cells
}

set before [placed_cells $start/final.odb]
set after [placed_cells $output/final.odb]

set added {}
set removed {}
set resized {}
set moved {}
dict for {name entry} $after {
    if {![dict exists $before $name]} {
        lappend added [list $name [lindex $entry 0]]
        continue
    }
    lassign [dict get $before $name] master location orient
    if {$master ne [lindex $entry 0]} { lappend resized [list $name $master [lindex $entry 0]] }
    if {$location ne [lindex $entry 1] || $orient ne [lindex $entry 2]} {
        lappend moved [list $name $location [lindex $entry 1]]
    }
}
dict for {name entry} $before {
    if {![dict exists $after $name]} { lappend removed [list $name [lindex $entry 0]] }
}

# REPORT
set moved_limit [expr {int($moved_share * [dict size $before])}]
puts "start $start/final.odb: [dict size $before] placed cells, ECO $output/final.odb: [dict size $after]"
foreach {kind limit} [list added $added_limit removed {} resized {} moved $moved_limit] {
    set items [set $kind]
    puts [format "%-8s %5d%s" $kind [llength $items] [expr {$limit eq "" ? "" : " (limit $limit)"}]]
    foreach item [lsort -index 0 $items] { puts "    [join $item]" }
}
set types [dict create]
foreach item $added { dict incr types [lindex $item 1] }
puts "added by type:"
dict for {type count} $types { puts [format "    %-32s %4d" $type $count] }

set failures 0
if {[llength $added] > $added_limit} {
    puts "FAIL [llength $added] cells added, more than $added_limit"
    incr failures
}
if {[llength $moved] > $moved_limit} {
    puts "FAIL [llength $moved] cells moved, more than $moved_limit (1% of [dict size $before])"
    incr failures
}
if {$failures} {
    puts "ECO COUNT FAIL"
    exit 1
}
puts "ECO COUNT PASS"
