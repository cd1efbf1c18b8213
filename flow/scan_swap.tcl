source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings scan.tcl]
open_stage grid

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable_net [[$block findBTerm $scan_enable] getNet]

# SWAP FLOPS
# The scan twin has two pins more, so each flop is rebuilt under its own name
# on the same nets rather than swapped in place.
set swapped 0
foreach inst [$block getInsts] {
    set old [$inst getMaster]
    set twin ""
    foreach {pattern replacement} $scan_twins {
        if {[regsub $pattern [$old getName] $replacement twin]} break
        set twin ""
    }
    if {$twin eq ""} continue
    set master [$db findMaster $twin]
    if {$master eq "NULL"} { error "[$old getName] has no scan twin $twin" }

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} { dict set nets [[$iterm getMTerm] getName] $net }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets { [$inst findITerm $pin] connect $net }
    [$inst findITerm SCE] connect $scan_enable_net
    incr swapped
}
puts "scan: $swapped flops swapped to their scan twins"

global_connect
save_stage scan_swap
