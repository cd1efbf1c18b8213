name,figure,value
position_decoder,bench_frame_cycles,3721
position_decoder,cell_area_um2,893646
position_decoder,core_area_um2,6.8849e+06
position_decoder,die_area_um2,6.99712e+06
position_decoder,excepted_endpoints,3742
position_decoder,exceptions,5
position_decoder,hold_slack_ns,0.089338
position_decoder,max_delays_ns,8
position_decoder,period_ns,9.615
position_decoder,power_mw,207.486
position_decoder,setup_slack_ns,0.14668
position_decoder,synth_cells,55314
position_decoder,timed_endpoints,74214
position_decoder,wire_length_um,7.92535e+06
position_decoder_eco1,bench_frame_cycles,3721
position_decoder_eco1,cell_area_um2,897306
position_decoder_eco1,core_area_um2,6.8849e+06
position_decoder_eco1,die_area_um2,6.99712e+06
position_decoder_eco1,excepted_endpoints,3744
position_decoder_eco1,exceptions,5
position_decoder_eco1,hold_slack_ns,0.089406
position_decoder_eco1,max_delays_ns,8
position_decoder_eco1,period_ns,9.615
position_decoder_eco1,power_mw,207.965
position_decoder_eco1,setup_slack_ns,0.281625
position_decoder_eco1,synth_cells,55698
position_decoder_eco1,timed_endpoints,74241
position_decoder_eco1,wire_length_um,7.95522e+06
position_decoder_eco2,bench_frame_cycles,3721
position_decoder_eco2,cell_area_um2,898464
position_decoder_eco2,core_area_um2,6.8849e+06
position_decoder_eco2,die_area_um2,6.99712e+06
position_decoder_eco2,excepted_endpoints,3746
position_decoder_eco2,exceptions,5
position_decoder_eco2,hold_slack_ns,0.089498
position_decoder_eco2,max_delays_ns,8
position_decoder_eco2,period_ns,9.615
position_decoder_eco2,power_mw,208.036
position_decoder_eco2,setup_slack_ns,0.309299
position_decoder_eco2,synth_cells,55669
position_decoder_eco2,timed_endpoints,74248
position_decoder_eco2,wire_length_um,7.96219e+06
