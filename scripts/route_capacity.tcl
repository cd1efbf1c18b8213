set here [file dirname [info script]]
set flow [file join $here .. flow]
foreach stage {floorplan route} { source [file join $flow settings $stage.tcl] }
set_thread_count [expr {[info exists ::env(CHECK_THREADS)] ? $::env(CHECK_THREADS) : 4}]

proc fail {text} {
    puts "FAIL $text"
    puts "ROUTE CAPACITY FAILED"
    exit 1
}

# INPUTS
# CAPACITY_BOXES holds a name and x1 y1 x2 y2 in microns for each box. The
# whole core is always reported as well.
if {![info exists ::env(CAPACITY_DATABASE)]} { fail "no CAPACITY_DATABASE given" }
set database $::env(CAPACITY_DATABASE)
if {![file isfile $database]} { fail "no database $database" }
set boxes [expr {[info exists ::env(CAPACITY_BOXES)] ? $::env(CAPACITY_BOXES) : ""}]
if {[llength $boxes] % 5 != 0} { fail "CAPACITY_BOXES wants a name and four coordinates per box: $boxes" }
foreach {name x1 y1 x2 y2} $boxes {
    foreach value [list $x1 $y1 $x2 $y2] {
        if {![string is double -strict $value]} { fail "box $name: $value is not a number" }
    }
    if {$x1 >= $x2 || $y1 >= $y2} { fail "box $name: corners out of order" }
}

read_db $database
set block [ord::get_db_block]
set tech [$block getTech]
set micron [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
set layers {}
foreach name {met1 met2 met3 met4} { lappend layers [$tech findLayer $name] }

set core [$block getCoreArea]
set core_box [list [expr {double([$core xMin]) / $micron}] [expr {double([$core yMin]) / $micron}] \
                   [expr {double([$core xMax]) / $micron}] [expr {double([$core yMax]) / $micron}]]
lassign $core_box core_x1 core_y1 core_x2 core_y2
foreach {name x1 y1 x2 y2} $boxes {
    if {$x1 < $core_x1 || $y1 < $core_y1 || $x2 > $core_x2 || $y2 > $core_y2} {
        fail [format "box %s (%s %s %s %s um) is not inside the core (%.2f %.2f %.2f %.2f um)" \
                  $name $x1 $y1 $x2 $y2 $core_x1 $core_y1 $core_x2 $core_y2]
    }
}
set regions [concat core $core_box $boxes]

# LAYER ADJUSTMENTS
# The route stage sets them, the database keeps them, and later sessions take
# them from there.
set adjustments {}
set settings_differ 0
foreach layer $layers {
    set kept [$layer getLayerAdjustment]
    lappend adjustments [format "%s %.2f" [$layer getName] $kept]
    if {abs($kept - [dict get $layer_adjustments [$layer getName]]) > 1e-6} { set settings_differ 1 }
}
puts "database $database"
puts "layer adjustments in the database: [join $adjustments {, }]"
if {$settings_differ} { puts "note: the route stage's settings give $layer_adjustments" }

# ROUTES OF A SESSION
# The gcell grid that a database keeps is written by the router's last
# session before it was saved, and a later stage's sessions may leave it
# behind their routes. A session that changes nothing has the router load the
# stored routes and write the grid afresh, as an ECO's first session sees them.
# On a database with detailed wires the router takes each net's usage from its
# wires rather than from its stored global route.
set category [$block findMarkerCategory "Global route"]
if {$category ne "NULL"} { odb::dbMarkerCategory_destroy $category }
global_route -start_incremental
global_route -end_incremental
set category [$block findMarkerCategory "Global route"]
set markers [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
puts "session: $markers markers of gcell edges over the adjusted capacity"

set grid [$block getGCellGrid]
if {$grid eq "NULL"} { fail "the session left no gcell grid in $database" }
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]

# Gcells whose centre lies inside a box, by column and row.
proc centres {lines end} {
    set result {}
    foreach low $lines high [concat [lrange $lines 1 end] $end] {
        if {$low eq ""} break
        lappend result [expr {($low + $high) / 2.0}]
    }
    return $result
}
set centre_x [centres $grid_x [$die xMax]]
set centre_y [centres $grid_y [$die yMax]]
proc indices {centres low high} {
    global micron
    set result {}
    set i 0
    foreach centre $centres {
        if {$centre >= $low * $micron && $centre <= $high * $micron} { lappend result $i }
        incr i
    }
    return $result
}
set columns [indices $centre_x $core_x1 $core_x2]
set rows [indices $centre_y $core_y1 $core_y2]

proc read_grid {name} {
    global grid layers columns rows
    upvar #0 $name values
    foreach layer $layers {
        set layer_name [$layer getName]
        foreach x $columns {
            foreach y $rows {
                set values($layer_name,$x,$y) [list [$grid getCapacity $layer $x $y] [$grid getUsage $layer $x $y]]
            }
        }
    }
}
read_grid session_grid

# BLOCKAGES
# A route that leaves every net out writes the capacity that blockages,
# obstructions and the layer adjustments take as usage. Capacity less that
# usage is the adjusted capacity, and the session's usage less it is the
# wires' demand. Such a route also takes detailed wires as obstructions, so
# they are removed first, in memory only.
set removed 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr removed
    }
}
puts "detailed wires of $removed nets set aside"
global_route -skip_large_fanout_nets 0 -allow_congestion -critical_nets_percentage 0
read_grid blockage_grid

# TABLE
set core_odd 0
set core_open 0
puts ""
puts [format "%-10s %-5s %6s %7s %7s %9s %6s %6s %6s %6s %6s %8s" \
          region layer edges blocked tracks adjusted ">=100%" ">=90%" ">=80%" over mean mismatch]
foreach {region x1 y1 x2 y2} $regions {
    set region_columns [indices $centre_x $x1 $x2]
    set region_rows [indices $centre_y $y1 $y2]
    if {![llength $region_columns] || ![llength $region_rows]} { fail "box $region holds no gcell centre" }
    foreach layer $layers {
        set layer_name [$layer getName]
        set edges 0
        set blocked 0
        set full 0
        set ninety 0
        set eighty 0
        set over 0
        set odd 0
        set sum 0.0
        set tracks {}
        set adjusted {}
        foreach x $region_columns {
            foreach y $region_rows {
                lassign $session_grid($layer_name,$x,$y) capacity usage
                set blockage [lindex $blockage_grid($layer_name,$x,$y) 1]
                incr edges
                # The full route's blockage can exceed a session's usage by a
                # track where cells or tracks changed since the stage's own
                # full route; such edges count with no demand.
                if {$usage < $blockage} { incr odd }
                set room [expr {$capacity - $blockage}]
                if {$room <= 0} {
                    incr blocked
                    continue
                }
                set demand [expr {max($usage - $blockage, 0)}]
                set ratio [expr {double($demand) / $room}]
                set sum [expr {$sum + $ratio}]
                if {$ratio >= 1.0} { incr full }
                if {$ratio >= 0.9} { incr ninety }
                if {$ratio >= 0.8} { incr eighty }
                if {$usage > $capacity} { incr over }
                lappend tracks [expr {int($capacity)}]
                lappend adjusted [expr {int($room)}]
            }
        }
        set open [expr {$edges - $blocked}]
        if {$region eq "core"} {
            incr core_odd $odd
            incr core_open $open
        }
        set mean -
        if {$open} { set mean [format %.3f [expr {$sum / $open}]] }
        set range {}
        foreach list [list $tracks $adjusted] {
            set sorted [lsort -integer $list]
            lappend range [expr {$open ? "[lindex $sorted 0]-[lindex $sorted end]" : "-"}]
        }
        puts [format "%-10s %-5s %6d %7d %7s %9s %6d %6d %6d %6d %6s %8d" $region $layer_name $edges $blocked \
                  {*}$range $full $ninety $eighty $over \
                  $mean $odd]
    }
}
puts ""

# More than a few edges whose blockage exceeds the session's usage mean that
# the two routes saw different obstructions.
if {$core_odd > 0.01 * $core_open} { fail "blockage above the session's usage on $core_odd of $core_open open edges" }
puts "ROUTE CAPACITY DONE"
