read_db $::env(SPARE_DATABASE)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc centre {inst} {
    global micron
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]
}

proc quantile {values share} {
    set sorted [lsort -real $values]
    lindex $sorted [expr {min([llength $sorted] - 1, int($share * [llength $sorted]))}]
}

# GROUPS
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_c[0-9]+_r[0-9]+)_} [$inst getName] -> group]} continue
    lassign [centre $inst] x y
    dict lappend groups $group [list $x $y]
}
set places {}
dict for {group points} $groups {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    lappend places [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]
}
puts "spare groups [dict size $groups]"

# REACH
# Manhattan distance from each register to the centres of its nearest three
# groups, by unit.
set reach [dict create]
foreach inst [expr {[llength $places] ? [$block getInsts] : {}}] {
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    if {[string match spare_* [$inst getName]]} continue
    if {![regexp {^(u_[a-z_]+)} [$inst getName] -> unit]} { set unit other }
    lassign [centre $inst] x y
    set distances {}
    foreach place $places {
        lappend distances [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
    }
    set distances [lsort -real $distances]
    foreach rank {1 2 3} {
        dict lappend reach $unit,$rank [lindex $distances [expr {$rank - 1}]]
        dict lappend reach all,$rank [lindex $distances [expr {$rank - 1}]]
    }
}
puts [format "%-24s %8s %26s %26s %26s" unit registers "nearest: median/95%/max" "second" "third"]
foreach unit [lsort -unique [lmap key [dict keys $reach] { lindex [split $key ,] 0 }]] {
    set line [format "%-24s %8d" $unit [llength [dict get $reach $unit,1]]]
    foreach rank {1 2 3} {
        set values [dict get $reach $unit,$rank]
        append line [format " %8.0f %8.0f %8.0f" [quantile $values 0.5] [quantile $values 0.95] [quantile $values 1.0]]
    }
    puts $line
}

# DENSITY
# Cell area over the area of each window, fill, decap and taps left out, in
# the boxes given, in windows of the given side.
set side $::env(SPARE_WINDOW)
foreach {name x0 y0 x1 y1} $::env(SPARE_BOXES) {
    set total 0.0
    set spare 0.0
    set windows [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "CORE"} continue
        if {[regexp {__(fill|decap|tapvpwrvgnd)_} [$master getName]]} continue
        lassign [centre $inst] x y
        if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} continue
        set area [expr {[$master getWidth] * [$master getHeight] / $micron / $micron}]
        set total [expr {$total + $area}]
        if {[string match spare_* [$inst getName]]} { set spare [expr {$spare + $area}] }
        set key [list [expr {int(($x - $x0) / $side)}] [expr {int(($y - $y0) / $side)}]]
        dict set windows $key [expr {[dict exists $windows $key] ? [dict get $windows $key] + $area : $area}]
    }
    set box_area [expr {($x1 - $x0) * ($y1 - $y0)}]
    set peak 0.0
    dict for {key area} $windows { set peak [expr {max($peak, $area / $side / $side)}] }
    puts [format "density %s: %.1f%% of the box, %.1f%% of it spares, densest %g um window %.1f%%" \
              $name [expr {100 * $total / $box_area}] [expr {100 * $spare / $box_area}] $side [expr {100 * $peak}]]
}
