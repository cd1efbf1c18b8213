set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform $::env(FLOW_HOME)/platforms/sky130hd
set views $::env(VIEWS_BUILD)
set macros $::env(VIEWS_MACROS)
set failures 0

# NETLIST AND PARASITICS
# The corner's SPEF must annotate every loaded net of the hand-off netlist.
set corner $::env(VIEWS_CORNER)
array set libraries {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $macros/*.lef]] { read_lef $lef }
read_liberty $kit/lib/sky130_fd_sc_hd__$libraries($corner).lib
foreach lib [lsort [glob $macros/*.lib]] { read_liberty $lib }
read_verilog $views/position_decoder.v
link_design position_decoder
puts "spef: netlist [llength [get_cells *]] instances, [llength [get_nets *]] nets"

read_spef $views/position_decoder_$corner.spef

# Drivers on the report without a net or without loads (unused SRAM and
# adder outputs, the free half of tie cells) have nothing to annotate.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "FAIL $corner: the annotation report could not be read: [string range $annotation 0 200]"
    incr failures
    set unannotated unknown
    set partial unknown
}
set loaded 0
set unused 0
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set pin [get_pins -quiet $name]
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    set loads [expr {$net eq "" ? 0 : [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
                     [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    if {$pin eq "" || $loads > 0} {
        if {$loaded < 10} { puts "FAIL $corner: loaded net without parasitics at $name" }
        incr loaded
    } else {
        incr unused
    }
}
puts "spef: $corner, $unannotated drivers unannotated, $unused of them without loads, $loaded with loads;\
      $partial partially annotated"
if {$loaded > 0 || $partial ne "0"} { incr failures }

if {$failures} {
    puts "VIEWS CHECK FAIL ($failures)"
    exit 1
}
puts "VIEWS CHECK PASS"
