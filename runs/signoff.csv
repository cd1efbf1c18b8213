name,figure,value
position_decoder,bench_frame_cycles,3721
position_decoder,cell_area_um2,906697
position_decoder,core_area_um2,6.8849e+06
position_decoder,die_area_um2,6.99712e+06
position_decoder,excepted_endpoints,3744
position_decoder,exceptions,5
position_decoder,hold_slack_ns,0.093401
position_decoder,max_delays_ns,8
position_decoder,period_ns,9.615
position_decoder,power_mw,265.134
position_decoder,setup_slack_ns,0.318829
position_decoder,synth_cells,54522
position_decoder,timed_endpoints,74212
position_decoder,wire_length_um,8.01784e+06
