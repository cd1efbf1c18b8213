source [file join [file dirname [info script]] views_open.tcl]

# CONSTRAINTS
# The functional mode, with scan_en left free as in the flow, so that the scan
# ports keep their arcs in the model.
set clock_tree_built 1
read_sdc $output/position_decoder_func.sdc
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
read_spef $output/position_decoder_$corner.spef

report_checks -path_delay max -group_path_count 1 -format end -digits 3
report_checks -path_delay min -group_path_count 1 -format end -digits 3

write_timing_model -library_name position_decoder_$corner $output/position_decoder_$corner.lib.tmp
file rename -force $output/position_decoder_$corner.lib.tmp $output/position_decoder_$corner.lib
