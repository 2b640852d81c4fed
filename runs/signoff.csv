name,figure,value
sopot_tse,bench_packet_cycles,1799
sopot_tse,bench_round_units,2
sopot_tse,cell_area_um2,13827.9
sopot_tse,core_area_um2,34542
sopot_tse,die_area_um2,36176.4
sopot_tse,excepted_endpoints,4284
sopot_tse,exceptions,26
sopot_tse,hold_slack_ns,0.00411
sopot_tse,max_delays_ns,15.941
sopot_tse,packet_cycles_times_units,3598
sopot_tse,period_ns,0.941
sopot_tse,power_mw,72.2575
sopot_tse,setup_slack_ns,0.018651
sopot_tse,synth_cells,84652
sopot_tse,timed_endpoints,51910
sopot_tse,wire_length_um,643793
sopot_tse_ack,bench_packet_cycles,1799
sopot_tse_ack,bench_round_units,2
sopot_tse_ack,cell_area_um2,13837.4
sopot_tse_ack,core_area_um2,34542
sopot_tse_ack,die_area_um2,36176.4
sopot_tse_ack,excepted_endpoints,4290
sopot_tse_ack,exceptions,26
sopot_tse_ack,hold_slack_ns,0.004113
sopot_tse_ack,max_delays_ns,15.941
sopot_tse_ack,packet_cycles_times_units,3598
sopot_tse_ack,period_ns,0.941
sopot_tse_ack,power_mw,72.2713
sopot_tse_ack,setup_slack_ns,0.011388
sopot_tse_ack,synth_cells,84605
sopot_tse_ack,timed_endpoints,51939
sopot_tse_ack,wire_length_um,646292
sopot_tse_lp,bench_packet_cycles,1799
sopot_tse_lp,bench_round_units,2
sopot_tse_lp,cell_area_um2,13037.4
sopot_tse_lp,core_area_um2,34542
sopot_tse_lp,die_area_um2,36176.4
sopot_tse_lp,excepted_endpoints,4296
sopot_tse_lp,exceptions,26
sopot_tse_lp,hold_slack_ns,0.003357
sopot_tse_lp,max_delays_ns,15.941
sopot_tse_lp,packet_cycles_times_units,3598
sopot_tse_lp,period_ns,0.941
sopot_tse_lp,power_mw,63.6872
sopot_tse_lp,setup_slack_ns,0.015786
sopot_tse_lp,synth_cells,77338
sopot_tse_lp,timed_endpoints,51784
sopot_tse_lp,wire_length_um,589774
