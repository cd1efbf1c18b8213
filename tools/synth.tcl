# gatesyn script: gatesyn tools/synth.tcl OUTPUT_FOLDER MACRO_VIEWS SOURCES...
lassign $argv output views
set sources [lrange $argv 2 end]
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform $::env(FLOW_HOME)/platforms/sky130hd

set_thread_count [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 4}]

# LIBRARIES
# The slow corner comes first, since the first library sets the units.
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty [glob $views/*.lib]
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef [glob $views/*.lef]

# Scan flops come in after the floorplan, and flops with an enable pin would
# become the slower sedfxtp there, so synthesis uses plain flops.
# and2_0 breaks the kit's npc.2 spacing beside some neighbours (39 markers in
# the first whole sign-off), so it is barred here and in the layout's repair.
set_dont_use {
    sky130_fd_sc_hd__and2_0
    sky130_fd_sc_hd__probe_* sky130_fd_sc_hd__probec_* sky130_fd_sc_hd__lpflow_*
    sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlx* sky130_fd_sc_hd__dlr*
}

# DESIGN
read_slang -top position_decoder {*}$sources
set_keep_hierarchy template_tile

# Registers pair by name with the RTL, equal ones included, so that the tiles'
# window registers stay apart and the sign-off register checks can follow.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff constraints/func.sdc

# The compare keeps 1 ns of setup slack for the first ECO's tie bit, which
# area recovery would otherwise spend.
set_path_margin 2.2 -from [get_cells {u_correlator.compare_score* u_correlator.compare_polarity*}] -to [get_cells u_correlator.entry*]

# An always-enabled clock gate would otherwise go.
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]

# BUILD
# High effort took a placed run of one RTL snapshot from -0.31 to -0.13 ns of
# slack with 3% fewer cells, for about 20 s more. Built for the SDC's period
# alone, the estimate put the clock out of reach (FLOW-042), and gatesyn then
# built every path for area, with ripple adders in the fitter and slow tile
# trees; placed slack was -0.92 ns. A free period at a trade-off of 0.05 (1%
# of period worth 0.05% of all area, the macros included) reaches 8.56 ns by
# the estimate for 2% more cells, and placed slack came to -0.20 ns.
synthesize -effort high -tradeoff 0.05

file mkdir $output
report_results > $output/results.txt
report_cell_usage > $output/cells.txt
report_cell_usage -flat > $output/cells_flat.txt
write_register_record $output/registers.tsv

# Cells and flops of each unit, by the first level of the cell names, and of
# each kept tile.
set units {}
foreach cell [get_cells -hierarchical *] {
    set name [get_full_name $cell]
    set unit [expr {[regexp {^([^./]+)[./]} $name -> first] ? $first : "(top)"}]
    if {[regexp {^(.*)/[^/]+$} $name -> kept]} { set unit $kept }
    set flop [string match sky130_fd_sc_hd__df* [get_property $cell ref_name]]
    if {![dict exists $units $unit]} { dict set units $unit {0 0} }
    lassign [dict get $units $unit] count flops
    dict set units $unit [list [incr count] [expr {$flops + $flop}]]
}
set channel [open $output/units.txt w]
puts $channel [format "%-48s %8s %8s" unit cells flops]
foreach unit [lsort [dict keys $units]] {
    puts $channel [format "%-48s %8d %8d" $unit {*}[dict get $units $unit]]
}
close $channel
write_netlist $output/position_decoder.v
