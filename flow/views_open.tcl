set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
set platform $::env(FLOW_HOME)/platforms/sky130hd
set routed $::env(VIEWS_ROUTED)
set macros $::env(VIEWS_MACROS)
set output $::env(VIEWS_BUILD)

set_thread_count $::env(VIEWS_THREADS)

# LIBRARIES
# One corner a session. The SRAMs have their typical view at every corner.
array set libraries {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
set corner [expr {[info exists ::env(VIEWS_CORNER)] ? $::env(VIEWS_CORNER) : "slow"}]
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [lsort [glob $macros/*.lef]] { read_lef $lef }
read_liberty $kit/lib/sky130_fd_sc_hd__$libraries($corner).lib
foreach lib [lsort [glob $macros/*.lib]] { read_liberty $lib }

read_db $routed/final.odb
