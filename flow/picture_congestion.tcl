set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
read_db $::env(PICTURE_DATABASE)
set block [ord::get_db_block]

# The global router leaves its capacity and usage of every gcell in the
# database's gcell grid, and detailed routing keeps them.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    puts "picture_congestion: $::env(PICTURE_DATABASE) holds no global routing"
    exit 1
}

set out [open $::env(PICTURE_DATA) w]
set die [$block getDieArea]
puts $out "dbu [$block getDefUnits]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $out "grid_x [$grid getGridX]"
puts $out "grid_y [$grid getGridY]"

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
    set box [$inst getBBox]
    puts $out "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# GCELLS
# One line a layer and gcell column: the layer, its direction, the column, then
# capacity and usage of each gcell from south to north.
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
foreach layer [[$block getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} { continue }
    set name [$layer getName]
    set direction [$layer getDirection]
    for {set x 0} {$x < $columns} {incr x} {
        set values {}
        for {set y 0} {$y < $rows} {incr y} {
            lappend values [$grid getCapacity $layer $x $y] [$grid getUsage $layer $x $y]
        }
        puts $out "gcells $name $direction $x $values"
    }
}
close $out
puts "picture_congestion: $columns x $rows gcells written to $::env(PICTURE_DATA)"
