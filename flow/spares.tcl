source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings place.tcl]
source [file join [file dirname [info script]] settings scan.tcl]
source [file join [file dirname [info script]] settings spares.tcl]
open_stage place_global

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return [$iterm getNet]
}

proc inside {x y boxes} {
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

# SQUARES
# Placed logic by square of the grid, in um: count and centre of its cells.
# Taps and macros don't count, nor cells in the keep-outs.
set columns [expr {int(ceil(double([$core dx]) / $micron / $spare_pitch))}]
set rows [expr {int(ceil(double([$core dy]) / $micron / $spare_pitch))}]
set squares [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match *tapvpwrvgnd* [$master getName]]} continue
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
    lassign [$inst getLocation] x y
    set x [expr {double($x) / $micron}]
    set y [expr {double($y) / $micron}]
    if {[inside $x $y $spare_keepouts]} continue
    set key [list [expr {int(($x - [$core xMin] / $micron) / $spare_pitch)}] \
                  [expr {int(($y - [$core yMin] / $micron) / $spare_pitch)}]]
    if {![dict exists $squares $key]} { dict set squares $key {0 0.0 0.0} }
    lassign [dict get $squares $key] count sum_x sum_y
    dict set squares $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
}

# CHAINS
# Each chain's clock comes from the stitch's list, and its flops from the
# chain itself.
source [file join [file dirname [info script]] chains.tcl]

set chain_clock [dict create]
set channel [open $build/scan_chains.txt]
foreach line [split [read $channel] \n] {
    if {[llength $line] == 5} { dict set chain_clock [lindex $line 0] [lindex $line 1] }
}
close $channel
if {[dict size $chain_clock] != $chain_count} { error "$build/scan_chains.txt lists [dict size $chain_clock] chains" }
set chain_flops {}
dict for {chain clock} $chain_clock {
    foreach inst [trace_chain $chain] {
        # Only rising-edge flops take a spare ahead of them.
        if {[string match *tp_* [[$inst getMaster] getName]]} { lappend chain_flops [list $inst $chain $clock] }
    }
}

# A spare flop joins the chain of the nearest chain flop, ahead of it, and
# takes the clock port of that chain's domain, so that the tree gives it a
# leaf of the free clock there.
proc nearest_chain_flop {x y} {
    global chain_flops micron
    set best ""
    set distance inf
    foreach item $chain_flops {
        lassign [[lindex $item 0] getLocation] fx fy
        set d [expr {abs($fx / $micron - $x) + abs($fy / $micron - $y)}]
        if {$d < $distance} {
            set best $item
            set distance $d
        }
    }
    return $best
}

# GROUPS
# Each group is laid out in two rows from the centre of its square's logic,
# outside the keep-outs. Every input is tied low to the group's own tie cell,
# so that no spare switches and a metal change alone can free a pin. The
# legaliser finds the sites.
proc new_cell {master name} {
    global block db
    set library_cell [$db findMaster $master]
    if {$library_cell eq "NULL"} { error "no cell $master" }
    set inst [odb::dbInst_create $block $library_cell $name]
    if {$inst eq "NULL"} { error "a cell $name exists already" }
    return $inst
}

set row_height [expr {2.72}]
set group_count 0
set spare_cells 0
set spare_flops {}
set inventory [dict create]
foreach key [lsort -index 1 -integer [lsort -index 0 -integer [dict keys $squares]]] {
    lassign [dict get $squares $key] count sum_x sum_y
    if {$count < $spare_min_cells} continue
    lassign $key column row
    set x [expr {$sum_x / $count}]
    set y [expr {$sum_y / $count}]
    set group [format "%s_c%02d_r%02d" $spare_prefix $column $row]
    set tie [new_cell $spare_tie ${group}_tie]
    set low [odb::dbNet_create $block ${group}_low]
    [$tie findITerm LO] connect $low
    set cells [list $tie]
    foreach {master number} $spare_mix {
        set kind [string map {sky130_fd_sc_hd__ {}} $master]
        for {set index 0} {$index < $number} {incr index} {
            set inst [new_cell $master ${group}_${kind}_$index]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} continue
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SCD SCE RESET_B}} {
                    $iterm connect $low
                }
            }
            if {[[$inst getMaster] isSequential]} {
                lappend spare_flops $inst
            } else {
                $inst setDoNotTouch 1
            }
            lappend cells $inst
            dict incr inventory $kind
            incr spare_cells
        }
    }
    # The tie's high output holds a spare flop out of reset.
    set high [odb::dbNet_create $block ${group}_high]
    [$tie findITerm HI] connect $high
    foreach inst $spare_flops {
        if {[[$inst findITerm RESET_B] getNet] eq "NULL"} { [$inst findITerm RESET_B] connect $high }
    }

    # Two rows, west to east, moved clear of the keep-outs.
    set width 0.0
    foreach inst $cells { set width [expr {$width + double([[$inst getMaster] getWidth]) / $micron}] }
    set half [expr {$width / 2}]
    foreach box $spare_keepouts {
        lassign $box x0 y0 x1 y1
        if {$x + $half / 2 + 5 > $x0 && $x - $half / 2 - 5 < $x1 && $y + 2 * $row_height > $y0 && $y < $y1} {
            set y [expr {$y - $y0 < $y1 - $y ? $y0 - 3 * $row_height : $y1 + $row_height}]
        }
    }
    set cursor_x [expr {$x - $half / 2}]
    set cursor_y $y
    foreach inst $cells {
        if {$cursor_x > $x + $half / 2} {
            set cursor_x [expr {$x - $half / 2}]
            set cursor_y [expr {$y + $row_height}]
        }
        $inst setLocation [expr {round($cursor_x * $micron)}] [expr {round($cursor_y * $micron)}]
        $inst setPlacementStatus PLACED
        set cursor_x [expr {$cursor_x + double([[$inst getMaster] getWidth]) / $micron}]
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    incr group_count
}
puts "spares: $group_count groups, $spare_cells spare cells and $group_count tie cells"

# CLOCKS AND CHAINS
set joined [dict create]
foreach inst $spare_flops {
    lassign [$inst getLocation] x y
    lassign [nearest_chain_flop [expr {double($x) / $micron}] [expr {double($y) / $micron}]] next chain clock
    if {$next eq ""} { error "no chain flop for [$inst getName]" }
    [$inst findITerm CLK] connect [[$block findBTerm $clock] getNet]
    [$inst findITerm SCD] connect [pin_net $next SCD]
    [$inst findITerm SCE] connect [pin_net $next SCE]
    set scan_net [odb::dbNet_create $block [$inst getName]_scan]
    [$inst findITerm Q] connect $scan_net
    [$next findITerm SCD] disconnect
    [$next findITerm SCD] connect $scan_net
    dict incr joined $chain
}
global_connect

# CHAIN LIST
set channel [open $build/scan_chains.txt.tmp w]
dict for {chain clock} $chain_clock {
    set members [trace_chain $chain]
    puts $channel "$chain $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
    puts "spares: chain $chain takes [expr {[dict exists $joined $chain] ? [dict get $joined $chain] : 0}] spare flops, [llength $members] flops"
}
close $channel
file rename -force $build/scan_chains.txt.tmp $build/scan_chains.txt

# INVENTORY
set area 0.0
foreach inst [$block getInsts] {
    if {[string match ${spare_prefix}_* [$inst getName]]} {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    }
}
dict for {kind number} $inventory { puts [format "spares: %-18s %5d" $kind $number] }
puts [format "spares: %.0f um2 with the tie cells" $area]

save_stage spares
