set here [file dirname [info script]]
set flow [file join $here .. flow]
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform $::env(FLOW_HOME)/platforms/sky130hd
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]

# SETTINGS
# CHECK_EXTRA names settings that override the flow's own, as the bad case in
# tests/cases/floorplan does.
foreach stage {floorplan grid scan place} { source [file join $flow settings $stage.tcl] }
if {[info exists ::env(CHECK_EXTRA)] && $::env(CHECK_EXTRA) ne ""} { source $::env(CHECK_EXTRA) }

set failures 0
proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}
proc pass {text} { puts "pass $text" }
proc expect {condition text} {
    if {[uplevel 1 [list expr $condition]]} { pass $text } else { fail $text }
}

# TARGETS
# Outline and keep-outs of the floorplan, and the scan plan.
set target_die {3016 2320}
set target_inset 10
set target_halo 10
set target_gap 60
set target_row 14
set target_chains 16
set target_orientations {frame {MX MX MX MX R0 R0 R0 R0} map {R0 R0 R0 R0} log {MX R0}}
set limits [open signoff/position_decoder.limits.toml]
regexp -line {^top_layer\s*=\s*"([^"]+)"} [read $limits] -> target_top_layer
close $limits

# DESIGN
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $build/macros/*.lef]] { read_lef $lef }
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [lsort [glob $build/macros/*.lib]] { read_liberty $lib }
read_def $::env(CHECK_DEF)  ;# the placed layout
read_sdc constraints/func.sdc

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
proc um {value} { global micron; expr {double($value) / $micron} }

# DIE AND CORE
set die [$block getDieArea]
set core [$block getCoreArea]
lassign $die_area die_lx die_ly die_ux die_uy
expect {[um [$die dx]] == [lindex $target_die 0] && [um [$die dy]] == [lindex $target_die 1]} \
    "die [um [$die dx]] x [um [$die dy]] um, target [join $target_die { x }]"
expect {$die_ux - $die_lx == [lindex $target_die 0] && $die_uy - $die_ly == [lindex $target_die 1]} \
    "die setting $die_area"
set inset [expr {min([um [$core xMin]] - [um [$die xMin]], [um [$die yMax]] - [um [$core yMax]])}]
expect {abs($inset - $target_inset) < 1 && $core_inset == $target_inset} "core inset [format %.2f $inset] um"

# UTILIZATION
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts [format "note utilization %.2f%% of the core (cells %.0f um2, macros %.0f um2), start %d%% %s" \
          $utilization $cell_area $macro_area $utilization_start \
          [expr {$utilization > $utilization_start ? "not met" : "met"}]]

# MACROS
set rows {}
foreach inst $macros {
    if {![regexp {(frame|map|log)_banks\\?\[([0-9]+)\\?\]} [$inst getName] -> row number]} {
        fail "macro [$inst getName] belongs to no bank row"
        continue
    }
    dict set rows $row $number $inst
}
dict for {row orientations} $target_orientations {
    set count [llength $orientations]
    if {![dict exists $rows $row] || [dict size [dict get $rows $row]] != $count} {
        fail "$row banks: expected $count"
        continue
    }
    for {set bank 0} {$bank < $count} {incr bank} {
        set inst [dict get $rows $row $bank]
        set box [$inst getBBox]
        set want [lindex $orientations $bank]
        expect {[$inst getOrient] eq $want} "$row bank $bank orientation [$inst getOrient], target $want"
        expect {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax]
                && [$box yMax] <= [$core yMax]} "$row bank $bank inside the core"
        expect {[$box xMin] % 5 == 0 && [$box yMin] % 5 == 0} "$row bank $bank on the manufacturing grid"
        if {$bank % 4 != 0 && $row ne "log"} {
            set west [[dict get $rows $row [expr {$bank - 1}]] getBBox]
            expect {[$box xMin] > [$west xMin]} "$row bank $bank east of bank [expr {$bank - 1}]"
        }
    }
}
if {[dict exists $rows frame] && [dict exists $rows map]} {
    set north [[dict get $rows frame 0] getBBox]
    set south [[dict get $rows frame 4] getBBox]
    set map [[dict get $rows map 0] getBBox]
    expect {[$north yMin] > [$south yMax] && [$south yMin] > [$map yMax]} \
        "frame rows above the map row, F0..F3 north of F4..F7"
    expect {[um [$map yMin]] - [um [$core yMin]] >= $south_channel} \
        "south channel [format %.1f [expr {[um [$map yMin]] - [um [$core yMin]]}]] um"
}
if {[dict exists $rows log] && [dict exists $rows frame]} {
    set north [[dict get $rows log 0] getBBox]
    set south [[dict get $rows log 1] getBBox]
    set frame [[dict get $rows frame 3] getBBox]
    expect {[$north yMin] > [$south yMax] && [$south xMin] > [$frame xMax]} \
        "log banks east of the frame rows, L0 north of L1"
}

# Channels between macros
set narrowest 1e9
foreach first $macros {
    foreach second $macros {
        if {[$first getId] >= [$second getId]} continue
        set a [$first getBBox]
        set b [$second getBBox]
        set dx [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
        set dy [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
        set narrowest [expr {min($narrowest, [um [expr {max($dx, $dy)}]])}]
    }
}
expect {$narrowest >= $target_gap} "narrowest channel between macros [format %.2f $narrowest] um"

# Halos kept: no cell and no row within the halo
set intruders 0
set margin [expr {round($target_halo * $micron)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin
            && [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin} {
            incr intruders
        }
    }
}
expect {$intruders == 0 && $macro_halo >= $target_halo} "cells inside a $target_halo um halo: $intruders"

set short_rows 0
set rows_in_halo 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box dx]] < $target_row} { incr short_rows }
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin
            && [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin} {
            incr rows_in_halo
        }
    }
}
expect {$short_rows == 0 && $min_row_width >= $target_row} "rows under $target_row um: $short_rows"
expect {$rows_in_halo == 0} "rows inside a halo: $rows_in_halo"

# PINS
proc pin_place {name} {
    global block
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { return {} }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
                        [[$box getTechLayer] getName]]
        }
    }
    return {}
}
proc edge_of {x y} {
    global die
    set gaps [list [expr {$y - [$die yMin]}] south [expr {[$die yMax] - $y}] north \
                  [expr {$x - [$die xMin]}] west [expr {[$die xMax] - $x}] east]
    return [lindex [lsort -integer -stride 2 -index 0 $gaps] 1]
}

set third [expr {[$die dx] / 3.0}]
set order_ok 1
set side_ok 1
set last -1
set part 0
foreach group $north_pins {
    foreach name [expand_pins $group] {
        lassign [pin_place $name] x y layer
        if {$x eq "" || [edge_of $x $y] ne "north"} { set side_ok 0; continue }
        if {$x <= $last} { set order_ok 0 }
        if {$x < [$die xMin] + $part * $third || $x > [$die xMin] + ($part + 1) * $third} { set side_ok 0 }
        set last $x
    }
    incr part
}
expect {$side_ok} "north pins on the north edge, each group in its third"
expect {$order_ok} "north pins in order, west to east"

set order_ok 1
set side_ok 1
set last -1
foreach name [expand_pins $west_pins] {
    lassign [pin_place $name] x y layer
    if {$x eq "" || [edge_of $x $y] ne "west"} { set side_ok 0; continue }
    if {$y <= $last} { set order_ok 0 }
    set last $y
}
expect {$side_ok} "reset, test and scan pins on the west edge"
expect {$order_ok} "west pins in order, south to north"

set middle [expr {([$die yMin] + [$die yMax]) / 2.0}]
set clocks_ok 1
foreach name $clock_pins {
    lassign [pin_place $name] x y layer
    if {$x eq "" || [edge_of $x $y] ne "west" || abs($y - $middle) > 50 * $micron} { set clocks_ok 0 }
}
expect {$clocks_ok} "clock pins together at the middle of the west edge"

set stray {}
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    lassign [pin_place [$bterm getName]] x y layer
    if {$x eq ""} { lappend stray [$bterm getName]; continue }
    if {[edge_of $x $y] in {south east}} { lappend stray [$bterm getName] }
}
expect {[llength $stray] == 0} "no signal pin on the south or east edge, none unplaced ([llength $stray])"

# ROUTING LAYERS
set top [[$tech findLayer $target_top_layer] getRoutingLevel]
lassign [split $signal_layers -] low high
expect {$low eq "met1" && [[$tech findLayer $high] getRoutingLevel] <= $top} \
    "signal layers $signal_layers, top $target_top_layer"
lassign [split $clock_layers -] low high
expect {[[$tech findLayer $high] getRoutingLevel] <= $top} "clock layers $clock_layers"
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    lassign [pin_place [$bterm getName]] x y layer
    if {$layer ne "" && [[$tech findLayer $layer] getRoutingLevel] > $top} { incr high_pins }
}
expect {$high_pins == 0} "signal pins above $target_top_layer: $high_pins"
set high_wires 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 11} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top} { incr high_wires; break }
    }
}
expect {$high_wires == 0} "signal nets wired above $target_top_layer: $high_wires"

# SCAN
proc is_scan_flop {inst} { regexp {^sky130_fd_sc_hd__sdf} [[$inst getMaster] getName] }
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return "NULL" }
    return [$iterm getNet]
}

set plain 0
foreach inst [$block getInsts] {
    if {[$inst getMaster] eq "NULL"} continue
    if {[regexp {^sky130_fd_sc_hd__(df|edf)} [[$inst getMaster] getName]]} { incr plain }
}
expect {$plain == 0} "flops without scan: $plain"

foreach clock [all_clocks] {
    foreach cell [all_registers -clock $clock -cells] {
        set domain([sta::sta_to_db_inst $cell]) [get_name $clock]
    }
}
set asynchronous_nets {}
foreach name $asynchronous_inputs {
    lappend asynchronous_nets [[$block findBTerm $name] getNet]
}

# Loads of a net, followed through buffers and inverters, which repair puts on
# long chain links: scan data pins and ports.
proc passes {cell} {
    set library_cell [lindex [get_lib_cells -quiet */[[$cell getMaster] getName]] 0]
    if {$library_cell eq ""} { return 0 }
    expr {[get_property $library_cell is_buffer] || [get_property $library_cell is_inverter]}
}
proc reached {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach bterm [$net getBTerms] { lappend found [list port [$bterm getName]] }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set cell [$iterm getInst]
            if {[is_scan_flop $cell]} {
                if {[[$iterm getMTerm] getName] eq "SCD"} { lappend found [list flop $cell] }
                continue
            }
            if {![passes $cell]} continue
            foreach out [$cell getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend nets [$out getNet] }
            }
        }
    }
    return $found
}
proc driver_net {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
        if {$driver eq ""} { return $net }
        if {![passes $driver]} { return $net }
        set net "NULL"
        foreach iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set net [$iterm getNet] } }
    }
    return $net
}

set chains 0
set chained 0
set mixed 0
set broken 0
set bad_ends 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set input [$block findBTerm "$scan_input\[$chain\]"]
    set output "$scan_output\[$chain\]"
    if {$input eq "NULL" || [$input getNet] eq "NULL"} { incr broken; continue }
    set net [$input getNet]
    set domains {}
    set last ""
    set seen 0
    set reaches 0
    while {$net ne "NULL" && $seen <= 100000} {
        set next ""
        foreach item [reached $net] {
            lassign $item kind what
            if {$kind eq "flop"} { set next $what }
            if {$kind eq "port" && $what eq $output && $last ne ""} { set reaches 1 }
        }
        if {$next eq ""} break
        set last $next
        incr seen
        if {[info exists domain($next)]} { dict set domains $domain($next) 1 }
        set net [pin_net $next Q]
    }
    if {!$reaches} { incr broken; continue }
    if {[driver_net [pin_net $last D]] in $asynchronous_nets} { incr bad_ends }
    incr chains
    incr chained $seen
    if {[dict size $domains] > 1} { incr mixed }
}
set flops 0
foreach inst [$block getInsts] { if {[is_scan_flop $inst]} { incr flops } }
expect {$chains == $target_chains && $chain_count == $target_chains} "$chains chains from scan_in to scan_out, target $target_chains"
expect {$broken == 0} "chains that do not reach their output: $broken"
expect {$chained == $flops} "flops on chains $chained of $flops"
expect {$mixed == 0} "chains mixing clock domains: $mixed"
expect {$bad_ends == 0} "chains ending on a synchroniser first stage: $bad_ends"

puts [expr {$failures ? "FLOORPLAN CHECK FAILED ($failures)" : "FLOORPLAN CHECK PASSED"}]
exit [expr {$failures ? 1 : 0}]
