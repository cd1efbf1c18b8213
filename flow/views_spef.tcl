source [file join [file dirname [info script]] views_open.tcl]

# EXTRACTION
# Slow takes the kit's maximum rules, fast the minimum and typical the nominal.
set rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A
foreach {name extreme} {slow max typical nom fast min} {
    extract_parasitics -ext_model_file $rules.$extreme.calibre
    write_spef $output/position_decoder_$name.spef.tmp
    file rename -force $output/position_decoder_$name.spef.tmp $output/position_decoder_$name.spef
}
