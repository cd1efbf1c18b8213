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
#
# FROZEN
# The macros and the supply grid are frozen after netlist freeze. A macro is
# kept by name with its master, place and orientation. The special wires of
# VPWR and VGND are kept as a list of their shapes and vias.
proc layout_record {database} {
    global physical_cells
    read_db $database
    set cells [dict create]
    set macros [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            dict set macros [$inst getName] [list $master [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        }
        if {![$inst isPlaced]} continue
        set physical 0
        foreach pattern $physical_cells {
            if {[string match $pattern $master]} { set physical 1 }
        }
        if {$physical} continue
        dict set cells [$inst getName] [list $master [$inst getLocation] [$inst getOrient]]
    }
    set supply [dict create]
    foreach name {VPWR VGND} {
        set net [[ord::get_db_block] findNet $name]
        set shapes {}
        if {$net ne "NULL"} {
            foreach wire [$net getSWires] {
                foreach box [$wire getWires] {
                    if {[$box isVia]} {
                        set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
                        set shape [list via $via]
                    } else {
                        set shape [list [[$box getTechLayer] getName] [$box getWireShapeType]]
                    }
                    lappend shapes [concat $shape [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
        dict set supply $name [lsort $shapes]
    }
    ord::clear
    return [list $cells $macros $supply]
}

lassign [layout_record $start/final.odb] before before_macros before_supply
lassign [layout_record $output/final.odb] after after_macros after_supply

# A bad case for the check's own test: ECO_COUNT_CASE changes the ECO side's
# record as a faulty ECO would have changed the layout. A macro's master can't
# be swapped in the database, because the two SRAMs differ in their pins.
if {[info exists ::env(ECO_COUNT_CASE)] && $::env(ECO_COUNT_CASE) ne ""} {
    set case $::env(ECO_COUNT_CASE)
    set macro [lindex [lsort [dict keys $after_macros]] 0]
    lassign [dict get $after_macros $macro] master location orient status
    switch -- $case {
        macro_moved  { set location [list [expr {[lindex $location 0] + 460}] [lindex $location 1]] }
        macro_turned { set orient [expr {$orient eq "MX" ? "R0" : "MX"}] }
        macro_master { set master [expr {[string match *1kbyte* $master] ? "sky130_sram_2kbyte_1rw1r_32x512_8" : "sky130_sram_1kbyte_1rw1r_32x256_8"}] }
        supply_wire  {
            set shapes [dict get $after_supply VPWR]
            lassign [lindex $shapes 0] layer type x0 y0 x1 y1
            lset shapes 0 [list $layer $type $x0 $y0 $x1 [expr {$y1 + 10}]]
            dict set after_supply VPWR $shapes
        }
        default { error "unknown ECO_COUNT_CASE $case" }
    }
    dict set after_macros $macro [list $master $location $orient $status]
    puts "case $case: the ECO side's record is changed, not its layout"
}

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

# FROZEN MACROS AND SUPPLY
set macro_changes {}
dict for {name entry} $before_macros {
    if {![dict exists $after_macros $name]} {
        lappend macro_changes "$name removed"
    } elseif {[lrange [dict get $after_macros $name] 0 2] ne [lrange $entry 0 2]} {
        lappend macro_changes "$name [join [lrange $entry 0 2]] -> [join [lrange [dict get $after_macros $name] 0 2]]"
    }
}
dict for {name entry} $after_macros {
    if {![dict exists $before_macros $name]} { lappend macro_changes "$name added" }
}
puts [format "macros   %5d kept of %d" [expr {[dict size $before_macros] - [llength $macro_changes]}] [dict size $before_macros]]
foreach change $macro_changes { puts "    $change" }
set supply_changes {}
foreach name {VPWR VGND} {
    set old [dict get $before_supply $name]
    set new [dict get $after_supply $name]
    if {[llength $old] == 0} { lappend supply_changes "$name has no special wire at the start" }
    set counts [dict create]
    foreach shape $old { dict incr counts $shape 1 }
    foreach shape $new { dict incr counts $shape -1 }
    set gone 0
    set extra 0
    dict for {shape count} $counts {
        if {$count > 0} { incr gone $count }
        if {$count < 0} { incr extra [expr {-$count}] }
    }
    puts [format "supply   %-4s %6d shapes at the start, %d gone, %d new" $name [llength $old] $gone $extra]
    if {$gone || $extra} { lappend supply_changes "$name: $gone shapes gone, $extra new" }
}

set failures 0
if {[dict size $before_macros] == 0} {
    puts "FAIL the start has no macro"
    incr failures
}
foreach change $macro_changes {
    puts "FAIL macro $change"
    incr failures
}
foreach change $supply_changes {
    puts "FAIL supply $change"
    incr failures
}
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
