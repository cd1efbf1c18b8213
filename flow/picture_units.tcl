set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
read_db $::env(PICTURE_DATABASE)
set block [ord::get_db_block]

# UNITS BY NAME
# Registers and the tiles' own cells carry the RTL instance path. The frame,
# map and log bank wrappers hold the SRAMs' read capture, and count as one unit.
proc unit_of_name {name} {
    if {[regexp {^u_correlator\.tiles\\?\[([0-9]+)\\?\]} $name -> tile]} { return tile$tile }
    if {[regexp {^(u_[a-z_]+)[./]} $name -> unit]} { return $unit }
    if {[regexp {^(frame|map|log)_banks\\?\[} $name]} { return banks }
    return ""
}

# Cells that drive a clock net, the clock gates among them, form a class of
# their own. Decap, fill and tap cells are left out.
set cells {}
set unit [dict create]
set queue {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [string match *__decap_* [$master getName]]} { continue }
    lappend cells $inst
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            dict set unit $inst clock
            break
        }
    }
    if {[dict exists $unit $inst]} { continue }
    set name_unit [unit_of_name [$inst getName]]
    if {$name_unit ne ""} {
        dict set unit $inst $name_unit
        lappend queue $inst
    }
}
set named [llength $queue]

# FAN-OUT WALK
# A generated cell takes the unit of the nearest named cell that it drives.
# The walk goes backwards from every named cell at once, so the first unit to
# reach a cell is the one at the fewest stages. Clock nets and macros stop it,
# and so do the scan and reset pins, or the scan enable and reset trees would
# go to whichever unit the walk happened to start from.
set stop_pins {SCD SCE RESET_B SET_B}
for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    set inst_unit [dict get $unit $inst]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $stop_pins} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} { continue }
            set source [$driver getInst]
            if {[dict exists $unit $source] || [[$source getMaster] getType] ne "CORE"} { continue }
            dict set unit $source $inst_unit
            lappend queue $source
        }
    }
}
set reached [expr {[llength $queue] - $named}]

# FAN-IN WALK
# Cells that drive only ports or macros take the unit of what drives them.
set queue {}
dict for {inst inst_unit} $unit {
    if {$inst_unit ne "clock"} { lappend queue $inst }
}
set before [dict size $unit]
for {set index 0} {$index < [llength $queue]} {incr index} {
    set inst [lindex $queue $index]
    set inst_unit [dict get $unit $inst]
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} { continue }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
        foreach sink [$net getITerms] {
            set target [$sink getInst]
            if {[dict exists $unit $target] || [[$target getMaster] getType] ne "CORE"} { continue }
            dict set unit $target $inst_unit
            lappend queue $target
        }
    }
}
set fallback [expr {[dict size $unit] - $before}]

# OUTPUT
set out [open $::env(PICTURE_DATA) w]
set die [$block getDieArea]
puts $out "dbu [$block getDefUnits]"
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} { continue }
    set box [$inst getBBox]
    puts $out "macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

# Only the met4 and met5 straps are written, because the met1 rails are
# narrower than a pixel at the picture's scale.
foreach net [$block getNets] {
    if {![$net isSpecial]} { continue }
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} { continue }
            set layer [[$wire getTechLayer] getName]
            if {$layer ni {met4 met5}} { continue }
            puts $out "strap $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]"
        }
    }
}

set counts [dict create]
foreach inst $cells {
    set inst_unit [expr {[dict exists $unit $inst] ? [dict get $unit $inst] : "other"}]
    dict incr counts $inst_unit
    set box [$inst getBBox]
    puts $out "cell $inst_unit [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out

puts "picture_units: [llength $cells] cells, $named named, $reached by fan-out, $fallback by fan-in"
foreach key [lsort [dict keys $counts]] {
    puts [format "picture_units: %-22s %6d" $key [dict get $counts $key]]
}
