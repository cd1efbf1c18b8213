source [file join [file dirname [info script]] common.tcl]

read_verilog $build/synth/position_decoder.v
link_design position_decoder
read_sdc $sdc

# DIE, CORE AND ROWS
lassign $die_area die_lx die_ly die_ux die_uy
initialize_floorplan -site $site -die_area $die_area \
    -core_area [list [expr {$die_lx + $core_inset}] [expr {$die_ly + $core_inset}] \
                     [expr {$die_ux - $core_inset}] [expr {$die_uy - $core_inset}]]
source $platform/make_tracks.tcl

# MACROS
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set banks {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set name [$inst getName]
    if {![regexp {(frame|map|log)_banks\\?\[([0-9]+)\\?\]} $name -> row number]} {
        error "macro $name ([$master getName]) belongs to no bank row"
    }
    dict set banks $row $number $inst
    dict set masters $row [$master getName]
}
foreach {row count master} {
    frame 8 sky130_sram_1kbyte_1rw1r_32x256_8
    map 4 sky130_sram_2kbyte_1rw1r_32x512_8
    log 2 sky130_sram_2kbyte_1rw1r_32x512_8
} {
    if {![dict exists $banks $row] || [dict size [dict get $banks $row]] != $count
        || [dict get $masters $row] ne $master} {
        error "expected $count $row banks of $master"
    }
    set master [[dict get $banks $row 0] getMaster]
    dict set width $row [expr {double([$master getWidth]) / $micron}]
    dict set height $row [expr {double([$master getHeight]) / $micron}]
}

proc on_grid {bottom height} {
    global macro_top_grid macro_top_offset
    set steps [expr {ceil(($bottom + $height - $macro_top_offset) / $macro_top_grid - 1e-9)}]
    return [expr {round(($steps * $macro_top_grid + $macro_top_offset - $height) * 200) / 200.0}]
}

proc place_bank {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set core_ly [expr {$die_ly + $core_inset}]
set map_y [on_grid [expr {$core_ly + $south_channel}] [dict get $height map]]
set frame_south_y [on_grid [expr {$map_y + [dict get $height map] + $map_channel}] [dict get $height frame]]
set frame_north_y [on_grid [expr {$frame_south_y + [dict get $height frame] + $correlator_band}] \
                       [dict get $height frame]]

# Frame banks F0..F3 face the correlator with their read ports (MX turns port 1
# south), and F4..F7 below it do so unturned.
for {set bank 0} {$bank < 8} {incr bank} {
    set x [expr {$bank_west_x + ($bank % 4) * ([dict get $width frame] + $macro_gap)}]
    if {$bank < 4} {
        place_bank [dict get $banks frame $bank] $x $frame_north_y MX
    } else {
        place_bank [dict get $banks frame $bank] $x $frame_south_y R0
    }
}

# Map banks read north into the channel and take their writes from the south.
for {set bank 0} {$bank < 4} {incr bank} {
    set x [expr {$bank_west_x + $bank * ([dict get $width map] + $macro_gap)}]
    place_bank [dict get $banks map $bank] $x $map_y R0
}
set map_east [expr {$x + [dict get $width map]}]

# Log banks stand in the east column with their read ports facing each other.
set log_x [expr {$map_east - [dict get $width log]}]
set log_north_y [on_grid [expr {$frame_north_y + [dict get $height frame] - [dict get $height log]}] \
                     [dict get $height log]]
place_bank [dict get $banks log 0] $log_x $log_north_y MX
place_bank [dict get $banks log 1] $log_x [on_grid $frame_south_y [dict get $height log]] R0

# HALOS AND CHANNELS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

proc blockage {x1 y1 x2 y2 soft} {
    global block micron
    set blockage [odb::dbBlockage_create $block \
                      [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}] \
                      [expr {round($x2 * $micron)}] [expr {round($y2 * $micron)}]]
    if {$soft} { $blockage setSoft }
}

# The gaps inside a bank row carry every wire between the correlator band and
# the map row, so their rows are removed and no cell can stand there. With
# soft blockages in the gaps, the repairs after the tree legalised some 375 more
# cells into them and carried tile cells through them to the map channel, and
# global routing overflowed over 1,000 gcell edges on met2 in the gaps between
# frame banks 5, 6 and 7 (run 08). A hard blockage would cover taps.
set removed_rows 0
foreach {row first last} {frame 0 3 frame 4 7 map 0 3} {
    for {set bank $first} {$bank < $last} {incr bank} {
        set west [[dict get $banks $row $bank] getBBox]
        set east [[dict get $banks $row [expr {$bank + 1}]] getBBox]
        foreach site_row [$block getRows] {
            set box [$site_row getBBox]
            if {[$box xMin] >= [$west xMax] && [$box xMax] <= [$east xMin] &&
                [$box yMin] >= [$west yMin] - $macro_halo * $micron &&
                [$box yMax] <= [$west yMax] + $macro_halo * $micron} {
                odb::dbRow_destroy $site_row
                incr removed_rows
            }
        }
    }
}
puts "floorplan: $removed_rows rows removed from the gaps inside the bank rows"

# The channels between the frame rows and the log banks carry the wires from
# the correlator band to the north edge. Filled with the lattice fitter, the
# northern one overflowed at its mouth in global routing, so both stay clear.
foreach {frame log} {3 0 7 1} {
    set west [[dict get $banks frame $frame] getBBox]
    set east [[dict get $banks log $log] getBBox]
    blockage [expr {double([$west xMax]) / $micron}] [expr {double(min([$west yMin], [$east yMin])) / $micron}] \
        [expr {double([$east xMin]) / $micron}] [expr {double(max([$west yMax], [$east yMax])) / $micron}] 1
}

# The strips between the outer banks and the core's west and east edges are
# the outer ways from the band to the north edge and the south channel. Tile
# and scan cells placed there overflowed them.
set core [$block getCoreArea]
foreach {row bank side} {frame 0 west frame 4 west log 0 east log 1 east} {
    set box [[dict get $banks $row $bank] getBBox]
    if {$side eq "west"} {
        set x1 [$core xMin]
        set x2 [$box xMin]
    } else {
        set x1 [$box xMax]
        set x2 [$core xMax]
    }
    blockage [expr {double($x1) / $micron}] [expr {double([$box yMin]) / $micron}] \
        [expr {double($x2) / $micron}] [expr {double([$box yMax]) / $micron}] 1
}

# PINS
set die_width [expr {$die_ux - $die_lx}]
set third [expr {$die_width / 3.0}]
set part 0
foreach group $north_pins {
    set names [expand_pins $group]
    set pitch [expr {$third / ([llength $names] + 1)}]
    set x [expr {$die_lx + $part * $third + $pitch}]
    foreach name $names {
        place_pin -pin_name $name -layer $pin_layer_north -location [list $x $die_uy] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
    incr part
}

set y [expr {$die_ly + $west_pin_start}]
foreach name [expand_pins $west_pins] {
    place_pin -pin_name $name -layer $pin_layer_west -location [list $die_lx $y] -force_to_die_boundary
    set y [expr {$y + $west_pin_pitch}]
}
set y [expr {($die_ly + $die_uy) / 2.0 - $clock_pin_pitch * ([llength $clock_pins] - 1) / 2.0}]
foreach name $clock_pins {
    place_pin -pin_name $name -layer $pin_layer_west -location [list $die_lx $y] -force_to_die_boundary
    set y [expr {$y + $clock_pin_pitch}]
}
if {![all_pins_placed]} { error "some ports have no pin" }

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master

save_stage floorplan
