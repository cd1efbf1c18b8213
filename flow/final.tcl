set two_corners 1
set clock_tree_built 1
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings route.tcl]
open_stage route_detail

# VIEWS
# They are written ahead of extraction, which drops the router's patches. The
# database takes its name once the report is done.
write_db $build/final.odb.tmp
write_def $build/final.def.tmp
file rename -force $build/final.def.tmp $build/final.def
write_verilog -remove_cells $physical_cells $build/final.v.tmp
file rename -force $build/final.v.tmp $build/final.v

# EXTRACTION
# Each corner takes the kit's rules that sign-off gives it.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {corner extreme} {slow max fast min} {
    extract_parasitics -ext_model_file $rules.$extreme.calibre
    write_spef $build/final_$corner.spef
}
foreach corner {slow fast} {
    read_spef -corner $corner $build/final_$corner.spef
}

# REPORT
set report $build/final_report.txt
set channel [open $report w]
puts $channel [corner_summary]
close $channel
foreach corner {slow fast} {
    tee -append -file $report [list report_clock_latency -scenes $corner -digits 3]
}
tee -append -file $report {report_clock_skew -digits 3}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
foreach corner {slow fast} {
    foreach side {max min} {
        tee -append -file $report [list report_checks -path_delay $side -scenes $corner -group_path_count 5 \
                                       -sort_by_slack -format end -digits 3]
    }
}

# AREA
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set cell_area 0.0
set macro_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getName] ni $filler_cells} {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set channel [open $report a]
puts $channel [format "\ncells %d with taps, area %.0f um2, macros %.0f um2, core %.0f um2, utilization %.2f%%" \
                   $cells $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]

# SCAN ENABLE TREE
# Levels of buffers and inverters from the scan_en pin, and the largest fanout
# on each level.
set level 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
    set next {}
    set widest 0
    set ends 0
    foreach net $nets {
        set loads 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr loads
            set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
            if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            } else {
                incr ends
            }
        }
        set widest [expr {max($widest, $loads)}]
    }
    puts $channel [format "scan_en level %d: %d nets, largest fanout %d, %d pins of other cells" \
                       $level [llength $nets] $widest $ends]
    set nets $next
    incr level
}
close $channel

# WORST PATHS
foreach {corner side} {slow max fast min} {
    set path [lindex [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -sort_by_slack] 0]
    tee -append -file $report [list report_checks -path_delay $side -scenes $corner \
                                   -to [get_property $path endpoint] -format full_clock_expanded \
                                   -fields {slew cap fanout} -digits 3]
}

file rename -force $build/final.odb.tmp $build/final.odb
