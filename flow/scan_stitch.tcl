source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings scan.tcl]
open_stage place_initial

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc is_scan_flop {inst} {
    regexp {^sky130_fd_sc_hd__sdf} [[$inst getMaster] getName]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { return "NULL" }
    return [$iterm getNet]
}

# DOMAINS
# Each scan flop joins the domain of the clock that reaches it; falling-edge
# flops go first in their domain, so that shifting passes them before the
# rising-edge flops.
set domains {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach {edge option} {fall -fall_clock rise -rise_clock} {
        foreach cell [all_registers $option $clock -cells] {
            set inst [sta::sta_to_db_inst $cell]
            if {![is_scan_flop $inst]} continue
            if {[info exists domain_of($inst)]} { error "[$inst getName] is clocked by two clocks" }
            set domain_of($inst) $name
            dict lappend domains $name [list $edge $inst]
        }
    }
}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![info exists domain_of($inst)]} { error "[$inst getName] has no clock" }
}

# SYNCHRONISER FIRST STAGES
# A first stage samples an asynchronous input, through buffers or an inverter
# at most. It must not end a chain, or the crossing would reach the scan output
# too.
proc driver_net {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return $net }
        set cell [lindex [get_lib_cells -quiet */[[$driver getMaster] getName]] 0]
        if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
            return $net
        }
        set net "NULL"
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return $net
}
set asynchronous_nets {}
foreach name $asynchronous_inputs {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "no asynchronous input $name" }
    lappend asynchronous_nets [$bterm getNet]
}
set first_stages {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && [driver_net [pin_net $inst D]] in $asynchronous_nets} {
        lappend first_stages $inst
    }
}
if {[llength $first_stages] != [llength $asynchronous_inputs]} {
    error "found [llength $first_stages] synchroniser first stages for [llength $asynchronous_inputs] inputs"
}
puts "scan: synchroniser first stages [lmap inst $first_stages { $inst getName }]"

# ORDER
# A serpentine over horizontal bins: west to east in even bins, east to west in
# odd ones.
proc place_key {inst} {
    global micron chain_bin_height
    lassign [$inst getLocation] x y
    set bin [expr {int($y / ($chain_bin_height * $micron))}]
    return [list $bin [expr {$bin % 2 ? -$x : $x}]]
}

# CHAIN COUNTS
# Chains are shared out by flop count, at least one a domain, smallest first.
set sizes {}
set total 0
dict for {name members} $domains {
    lappend sizes [list $name [llength $members]]
    incr total [llength $members]
}
set sizes [lsort -integer -index 1 $sizes]
set left $chain_count
set remaining $total
foreach item $sizes {
    lassign $item name size
    set share [expr {max(1, round(double($left) * $size / $remaining))}]
    if {$item eq [lindex $sizes end]} { set share $left }
    dict set chains_of $name $share
    incr left -$share
    incr remaining -$size
}

# STITCH
set chain 0
set report [open $build/scan_chains.txt.tmp w]
foreach item [lreverse $sizes] {
    set name [lindex $item 0]
    set ordered {}
    foreach edge {fall rise} {
        set keyed {}
        foreach member [dict get $domains $name] {
            lassign $member member_edge inst
            if {$member_edge eq $edge} { lappend keyed [list {*}[place_key $inst] $inst] }
        }
        foreach item [lsort -integer -index 1 [lsort -integer -index 0 $keyed]] {
            lappend ordered [lindex $item 2]
        }
    }
    set count [dict get $chains_of $name]
    set size [llength $ordered]
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $size / $count}]
        set last [expr {($part + 1) * $size / $count - 1}]
        set members [lrange $ordered $first $last]
        if {[lindex $members end] in $first_stages} {
            set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
        }

        set input [$block findBTerm "$scan_input\[$chain\]"]
        set from [$input getNet]
        if {$from eq "NULL"} {
            set from [odb::dbNet_create $block "$scan_input\[$chain\]"]
            $input connect $from
        }
        foreach inst $members {
            [$inst findITerm SCD] connect $from
            set from [pin_net $inst Q]
            if {$from eq "NULL"} {
                set from [odb::dbNet_create $block "[$inst getName]_scan"]
                [$inst findITerm Q] connect $from
            }
        }

        # The RTL ties the scan output low. Its tie and any buffers behind it
        # go once the port hangs on the chain's last flop.
        set output [$block findBTerm "$scan_output\[$chain\]"]
        set tied [$output getNet]
        $output disconnect
        $output connect $from
        while {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] <= 1} {
            set driver [lindex [$tied getITerms] 0]
            odb::dbNet_destroy $tied
            set tied "NULL"
            if {$driver eq ""} break
            set cell [$driver getInst]
            set used 0
            foreach iterm [$cell getITerms] {
                if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
            }
            if {$used} break
            foreach iterm [$cell getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set tied [$iterm getNet] }
            }
            odb::dbInst_destroy $cell
        }

        puts $report "$chain $name [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
        incr chain
    }
}
close $report
file rename -force $build/scan_chains.txt.tmp $build/scan_chains.txt
if {$chain != $chain_count} { error "stitched $chain chains, not $chain_count" }
puts "scan: [dict size $domains] domains, $total flops in $chain_count chains"

save_stage scan_stitch
