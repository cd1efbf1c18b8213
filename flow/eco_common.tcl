set two_corners 1
set clock_tree_built 1
set start $::env(ECO_START)
set output $::env(ECO_OUTPUT)
set patch $::env(ECO_PATCH)

# The start folder stands in for the flow's build folder, so that its own SRAM
# views and database are read. Nothing is written there.
set ::env(FLOW_BUILD) $start
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings place.tcl]
source [file join [file dirname [info script]] settings cts.tcl]
source [file join [file dirname [info script]] settings route.tcl]
source [file join [file dirname [info script]] reroute.tcl]
source [file join [file dirname [info script]] settings scan.tcl]
file mkdir $output

set step_clock [clock seconds]
proc step_done {name} {
    global step_clock
    set now [clock seconds]
    puts [format "eco: %s took %d s" $name [expr {$now - $step_clock}]]
    set step_clock $now
}

# START
open_stage final
foreach corner {slow fast} {
    read_spef -corner $corner $start/final_$corner.spef
}
set start_summary [corner_summary]
puts "start\n$start_summary"
set block [ord::get_db_block]
step_done "reading the start"

# CELL RECORDS
# Every cell but fill, decap and taps, with its master, place and connections.
# Comparing two records gives the cells that the patch or a repair changed,
# and through them the nets whose wires no longer fit their pins.
proc is_physical {master} {
    global physical_cells
    foreach pattern $physical_cells {
        if {[string match $pattern $master]} { return 1 }
    }
    return 0
}

proc cell_record {} {
    set record [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[is_physical $master]} continue
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set record [$inst getName] [list $master [$inst getLocation] [$inst getOrient] $pins]
    }
    return $record
}

proc changed_nets {before} {
    set block [ord::get_db_block]
    set after [cell_record]
    set names [dict create]
    dict for {name entry} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $entry} continue
        foreach {pin net} [lindex $entry 3] { dict set names $net 1 }
        if {[dict exists $before $name]} {
            foreach {pin net} [lindex [dict get $before $name] 3] { dict set names $net 1 }
        }
    }
    dict for {name entry} $before {
        if {[dict exists $after $name]} continue
        foreach {pin net} [lindex $entry 3] { dict set names $net 1 }
    }
    set nets {}
    foreach name [dict keys $names] {
        set net [$block findNet $name]
        if {$net ne "NULL"} { lappend nets $net }
    }
    return $nets
}

proc destroy_wires {nets} {
    set count 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr count
        }
    }
    return $count
}

# PATCH COMMANDS
# The patch finds every existing object by query and names new nets by
# string. A net argument is either a net of the database or a name, which
# makes the net if it does not exist yet.

# The patches name each new cell after the net that it drives. A Verilog
# module can't hold a cell and a net of one name, so such a net takes the
# suffix _net.
proc net_of {value} {
    if {[string match {_*_p_odb__dbNet} $value]} { return $value }
    set block [ord::get_db_block]
    set net [$block findNet $value]
    if {$net eq "NULL"} { set net [$block findNet ${value}_net] }
    if {$net eq "NULL"} {
        set name [expr {[$block findInst $value] ne "NULL" ? "${value}_net" : $value}]
        set net [odb::dbNet_create $block $name]
    }
    return $net
}

proc reconnect {inst pin value} {
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect [net_of $value]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "[$inst getName]/$pin is not connected" }
    return [$iterm getNet]
}

# Registers go by their RTL name. The database escapes the brackets, and
# synthesis appends the kind of cell ($_DFF_P_ and the like).
proc register {name} {
    global register_index
    if {![info exists register_index]} {
        set register_index [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            if {![[$inst getMaster] isSequential]} continue
            set plain [string map {\\ {}} [$inst getName]]
            regsub {\$_[A-Z0-9_]+_$} $plain {} plain
            dict lappend register_index $plain $inst
        }
    }
    set found {}
    if {[dict exists $register_index $name]} { set found [dict get $register_index $name] }
    if {[llength $found] != 1} { error "[llength $found] registers are named $name" }
    return [lindex $found 0]
}

proc is_buffer {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    expr {$cell ne "" && [get_property $cell is_buffer]}
}

proc is_inverter {inst} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    expr {$cell ne "" && [get_property $cell is_inverter]}
}

proc buffer_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return "NULL"
}

proc buffer_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return "NULL"
}

# Register behind an output port, through the port's buffers and inverter
# pairs.
proc port_register {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL"} { error "no port $port" }
    set net [$bterm getNet]
    set inverted 0
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            if {$inverted} break
            return $inst
        }
        if {[is_inverter $inst]} {
            set inverted [expr {!$inverted}]
        } elseif {![is_buffer $inst]} {
            break
        }
        set net [buffer_input $inst]
    }
    error "no register drives $port through buffers and inverter pairs alone"
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Of a net and its copies behind buffers, the one that passes nearest to a
# cell. A far register's output is then taken where the base logic already
# brought it.
proc nearest_copy {net inst} {
    lassign [$inst getLocation] x y
    set best $net
    set best_distance inf
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [pin_center $iterm] px py
            set distance [expr {abs($px - $x) + abs($py - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
            set load [$iterm getInst]
            if {[is_buffer $load] && [buffer_output $load] ne "NULL"} { lappend queue [buffer_output $load] }
        }
    }
    return $best
}

# GLOBAL-ROUTE OVERFLOW
# Each session that a detailed route follows prints its count of gcell edges
# over the adjusted capacity, read from the router's markers. A session that
# leaves no edge over stores no markers and keeps the old ones, so they are
# deleted first. The rounds of the route stages are not run here (run 19).
proc end_session {pass} {
    clear_overflow_markers
    global_route -end_incremental
    puts "route_overflow eco_route$pass: [llength [overflow_markers]] gcell edges over the adjusted capacity"
}

# SCAN CHAINS
# Each chain is checked against the start's list.
source [file join [file dirname [info script]] chains.tcl]

proc read_chain_list {path} {
    set chains {}
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        if {[llength $line] == 5} { lappend chains [lrange $line 0 2] }
    }
    close $channel
    return $chains
}

proc chain_list {} {
    global chain_clock
    set lines {}
    dict for {chain clock} $chain_clock {
        set members [trace_chain $chain]
        lappend lines [list $chain $clock [llength $members] [[lindex $members 0] getName] \
                           [[lindex $members end] getName]]
    }
    return $lines
}

# The start's chains, traced and checked against its list.
proc load_chains {} {
    global start start_chains chain_of chain_clock
    set start_chains [read_chain_list $start/scan_chains.txt]
    set chain_of [dict create]
    set chain_clock [dict create]
    foreach item $start_chains {
        lassign $item chain clock length
        set members [trace_chain $chain]
        if {[llength $members] != $length} {
            error "chain $chain holds [llength $members] flops, the start's list gives $length"
        }
        dict set chain_clock $chain $clock
        foreach inst $members { dict set chain_of $inst $chain }
    }
}

# EXTRACTION
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
proc extract_corners {prefix} {
    global rules
    foreach {corner extreme} {slow max fast min} {
        extract_parasitics -ext_model_file $rules.$extreme.calibre
        write_spef ${prefix}_$corner.spef
    }
    foreach corner {slow fast} {
        read_spef -corner $corner ${prefix}_$corner.spef
    }
}

# SPARES
# The spare cells of the base, which an ECO that adds cells leaves as they
# are: same master, place and connections.
proc spare_record {} {
    set record [dict create]
    dict for {name entry} [cell_record] {
        if {[string match spare_* $name]} { dict set record $name $entry }
    }
    return $record
}

proc check_spares {before} {
    set after [spare_record]
    set changed {}
    dict for {name entry} $before {
        if {![dict exists $after $name] || [dict get $after $name] ne $entry} { lappend changed $name }
    }
    if {[llength $changed]} { error "[llength $changed] spare cells changed: [lrange $changed 0 9]" }
    puts "eco: [dict size $before] spare cells as in the start"
}

# VIEWS AND REPORTS
# The database goes in under a temporary name, and takes its own name once
# the stage's report and chain list are written.
proc write_views {output} {
    global physical_cells
    write_db $output/final.odb.tmp
    write_def $output/final.def.tmp
    file rename -force $output/final.def.tmp $output/final.def
    write_verilog -remove_cells $physical_cells $output/final.v.tmp
    file rename -force $output/final.v.tmp $output/final.v
}

# Worst paths through each net that the patch names, at both corners.
proc report_net_paths {report nets} {
    foreach net $nets {
        foreach {corner side} {slow max fast min} {
            tee -append -file $report [list report_checks -path_delay $side -scenes $corner \
                                           -through [get_nets [[net_of $net] getName]] \
                                           -format full_clock_expanded -fields {slew cap fanout} -digits 3]
        }
    }
}
