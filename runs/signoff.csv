name,figure,value
position_decoder,bench_frame_cycles,3711
position_decoder,cell_area_um2,1.05822e+06
position_decoder,core_area_um2,6.8849e+06
position_decoder,die_area_um2,6.99712e+06
position_decoder,excepted_endpoints,3752
position_decoder,exceptions,5
position_decoder,hold_slack_ns,0.084168
position_decoder,max_delays_ns,10
position_decoder,period_ns,9.615
position_decoder,power_mw,214.317
position_decoder,setup_slack_ns,0.168049
position_decoder,synth_cells,63549
position_decoder,timed_endpoints,81428
position_decoder,wire_length_um,8.36125e+06
position_decoder_eco1,bench_frame_cycles,3711
position_decoder_eco1,cell_area_um2,1.06149e+06
position_decoder_eco1,core_area_um2,6.8849e+06
position_decoder_eco1,die_area_um2,6.99712e+06
position_decoder_eco1,excepted_endpoints,3754
position_decoder_eco1,exceptions,5
position_decoder_eco1,hold_slack_ns,0.095405
position_decoder_eco1,max_delays_ns,10
position_decoder_eco1,period_ns,9.615
position_decoder_eco1,power_mw,214.858
position_decoder_eco1,setup_slack_ns,0.30095
position_decoder_eco1,synth_cells,64171
position_decoder_eco1,timed_endpoints,81460
position_decoder_eco1,wire_length_um,8.39706e+06
position_decoder_eco2,bench_frame_cycles,3711
position_decoder_eco2,cell_area_um2,1.06272e+06
position_decoder_eco2,core_area_um2,6.8849e+06
position_decoder_eco2,die_area_um2,6.99712e+06
position_decoder_eco2,excepted_endpoints,3756
position_decoder_eco2,exceptions,5
position_decoder_eco2,hold_slack_ns,0.095771
position_decoder_eco2,max_delays_ns,10
position_decoder_eco2,period_ns,9.615
position_decoder_eco2,power_mw,214.97
position_decoder_eco2,setup_slack_ns,0.353606
position_decoder_eco2,synth_cells,64284
position_decoder_eco2,timed_endpoints,81467
position_decoder_eco2,wire_length_um,8.40694e+06
position_decoder_eco3,bench_frame_cycles,3711
position_decoder_eco3,cell_area_um2,1.06272e+06
position_decoder_eco3,core_area_um2,6.8849e+06
position_decoder_eco3,die_area_um2,6.99712e+06
position_decoder_eco3,excepted_endpoints,3758
position_decoder_eco3,exceptions,5
position_decoder_eco3,hold_slack_ns,0.095819
position_decoder_eco3,max_delays_ns,10
position_decoder_eco3,period_ns,9.615
position_decoder_eco3,power_mw,214.975
position_decoder_eco3,setup_slack_ns,0.353606
position_decoder_eco3,synth_cells,64419
position_decoder_eco3,timed_endpoints,81468
position_decoder_eco3,wire_length_um,8.40836e+06
