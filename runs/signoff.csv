name,figure,value
position_decoder,bench_frame_cycles,3721
position_decoder,cell_area_um2,900878
position_decoder,core_area_um2,6.8849e+06
position_decoder,die_area_um2,6.99712e+06
position_decoder,excepted_endpoints,3748
position_decoder,exceptions,5
position_decoder,hold_slack_ns,0.087955
position_decoder,max_delays_ns,8
position_decoder,period_ns,9.615
position_decoder,power_mw,262.013
position_decoder,setup_slack_ns,0.521343
position_decoder,synth_cells,54522
position_decoder,timed_endpoints,74214
position_decoder,wire_length_um,7.78524e+06
position_decoder_eco1,bench_frame_cycles,3721
position_decoder_eco1,cell_area_um2,903554
position_decoder_eco1,core_area_um2,6.8849e+06
position_decoder_eco1,die_area_um2,6.99712e+06
position_decoder_eco1,excepted_endpoints,3750
position_decoder_eco1,exceptions,5
position_decoder_eco1,hold_slack_ns,0.087797
position_decoder_eco1,max_delays_ns,8
position_decoder_eco1,period_ns,9.615
position_decoder_eco1,power_mw,262.465
position_decoder_eco1,setup_slack_ns,0.392004
position_decoder_eco1,synth_cells,54204
position_decoder_eco1,timed_endpoints,74241
position_decoder_eco1,wire_length_um,7.81831e+06
position_decoder_eco2,bench_frame_cycles,3721
position_decoder_eco2,cell_area_um2,903868
position_decoder_eco2,core_area_um2,6.8849e+06
position_decoder_eco2,die_area_um2,6.99712e+06
position_decoder_eco2,excepted_endpoints,3752
position_decoder_eco2,exceptions,5
position_decoder_eco2,hold_slack_ns,0.088549
position_decoder_eco2,max_delays_ns,8
position_decoder_eco2,period_ns,9.615
position_decoder_eco2,power_mw,262.507
position_decoder_eco2,setup_slack_ns,0.358264
position_decoder_eco2,synth_cells,55596
position_decoder_eco2,timed_endpoints,74248
position_decoder_eco2,wire_length_um,7.82393e+06
