# SCAN CHAINS
# A chain is traced from its scan output back to its input, through the
# flops' SCD pins and the buffers and inverters on the way.
proc chain_cell_is {inst property} {
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    expr {$cell ne "" && [get_property $cell $property]}
}

proc trace_chain {chain} {
    global scan_input scan_output
    set block [ord::get_db_block]
    set net [[$block findBTerm "$scan_output\[$chain\]"] getNet]
    set members {}
    while 1 {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "$scan_input\[$chain\]"} { return [lreverse $members] }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { error "chain $chain breaks at net [$net getName]" }
        set inst [$driver getInst]
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend members $inst
            set net [[$inst findITerm SCD] getNet]
        } elseif {[chain_cell_is $inst is_buffer] || [chain_cell_is $inst is_inverter]} {
            set net "NULL"
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { set net [$iterm getNet] }
            }
        } else {
            error "chain $chain passes [$inst getName]"
        }
        if {$net eq "NULL"} { error "chain $chain breaks at [$inst getName]" }
    }
}
