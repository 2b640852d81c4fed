name,figure,value
sopot_tse,bench_packet_cycles,1799
sopot_tse,bench_round_units,2
sopot_tse,cell_area_um2,13686.6
sopot_tse,core_area_um2,34331.4
sopot_tse,die_area_um2,35960.8
sopot_tse,excepted_endpoints,3148
sopot_tse,exceptions,20
sopot_tse,hold_slack_ns,-0.09843
sopot_tse,max_delays_ns,15.941
sopot_tse,packet_cycles_times_units,3598
sopot_tse,period_ns,0.941
sopot_tse,setup_slack_ns,-0.032473
sopot_tse,synth_cells,83350
sopot_tse,timed_endpoints,51932
sopot_tse,wire_length_um,580906
