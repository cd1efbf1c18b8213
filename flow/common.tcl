set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform $::env(FLOW_HOME)/platforms/sky130hd
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set views $build/macros
set sdc constraints/func.sdc

set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# LIBRARIES
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $views/*.lef]] { read_lef $lef }
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
foreach lib [lsort [glob $views/*.lib]] { read_liberty $lib }

source [file join [file dirname [info script]] settings floorplan.tcl]

proc open_stage {name} {
    global build sdc platform signal_layers clock_layers
    read_db $build/$name.odb
    read_sdc $sdc
    # scan_en is left free in the flow, so that its tree is built and the shift
    # paths are repaired with the functional ones.
    unset_case_analysis [get_ports scan_en]
    source $platform/setRC.tcl
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

proc save_stage {name} {
    global build
    write_db $build/$name.odb.tmp
    file rename -force $build/$name.odb.tmp $build/$name.odb
}
