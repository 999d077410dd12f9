name,figure,value
cfec_lane,bench_cycles,2547
cfec_lane,bench_lane_tx_payload_gbps,56
cfec_lane,bench_rx_latency_ns,8.755
cfec_lane,cell_area_um2,3532.82
cfec_lane,core_area_um2,4985.98
cfec_lane,die_area_um2,5330.42
cfec_lane,excepted_endpoints,1936
cfec_lane,exceptions,12
cfec_lane,hold_slack_ns,0.004575
cfec_lane,max_delays_ns,10.6756
cfec_lane,multicycles,-1
cfec_lane,period_ns,0.6756
cfec_lane,power_mw,8.1988
cfec_lane,setup_slack_ns,0.005594
cfec_lane,synth_cells,16068
cfec_lane,timed_endpoints,24122
cfec_lane,wire_length_um,115485
cfec_top,bench_rx_payload_gbps,448
cfec_top,bench_tx_payload_gbps,448
cfec_top,bench_window_end_ns,2970
cfec_top,bench_window_start_ns,970
cfec_top,cell_area_um2,12611
cfec_top,core_area_um2,88081.9
cfec_top,die_area_um2,134668
cfec_top,excepted_endpoints,1696
cfec_top,exceptions,14
cfec_top,hold_slack_ns,0.002954
cfec_top,max_delays_ns,10.6756
cfec_top,multicycles,-1
cfec_top,own_power_mw,38.3744
cfec_top,period_ns,0.6756
cfec_top,power_mw,218.162
cfec_top,setup_slack_ns,0.003949
cfec_top,synth_cells,55435
cfec_top,timed_endpoints,101620
cfec_top,wire_length_um,1.19192e+06
cfec_top_replay_control,bench_rx_payload_gbps,448
cfec_top_replay_control,bench_tx_payload_gbps,448
cfec_top_replay_control,bench_window_end_ns,2970
cfec_top_replay_control,bench_window_start_ns,970
cfec_top_replay_control,cell_area_um2,12643.2
cfec_top_replay_control,core_area_um2,88081.9
cfec_top_replay_control,die_area_um2,134668
cfec_top_replay_control,excepted_endpoints,1696
cfec_top_replay_control,exceptions,14
cfec_top_replay_control,hold_slack_ns,0.000448
cfec_top_replay_control,max_delays_ns,10.6756
cfec_top_replay_control,multicycles,-1
cfec_top_replay_control,period_ns,0.6756
cfec_top_replay_control,power_mw,220.812
cfec_top_replay_control,setup_slack_ns,0.008223
cfec_top_replay_control,synth_cells,54905
cfec_top_replay_control,timed_endpoints,101300
cfec_top_replay_control,wire_length_um,1.18703e+06
