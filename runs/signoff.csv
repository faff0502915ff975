name,figure,value
cryolite_sbe,bench_cycles,22924
cryolite_sbe,bench_frame_rate_khz,45.005
cryolite_sbe,bench_latency_cycles,2115
cryolite_sbe,bench_steady_end_ns,173745
cryolite_sbe,bench_steady_start_ns,84865
cryolite_sbe,bench_window_cal_writes,26
cryolite_sbe,bench_window_coefficient_bits_toggled,120
cryolite_sbe,bench_window_frame_rate_khz,45.005
cryolite_sbe,bench_window_rx_valid_percent,92.7
cryolite_sbe,bench_window_tx_valid_percent,92.2
cryolite_sbe,cell_area_um2,700286
cryolite_sbe,core_area_um2,4.105e+06
cryolite_sbe,die_area_um2,7.57262e+06
cryolite_sbe,excepted_endpoints,1036
cryolite_sbe,exceptions,28
cryolite_sbe,hold_slack_ns,0.060889
cryolite_sbe,max_delays_ns,10
cryolite_sbe,multicycles,3
cryolite_sbe,period_ns,10
cryolite_sbe,power_mw,125.324
cryolite_sbe,setup_slack_ns,0.30016
cryolite_sbe,synth_cells,44811
cryolite_sbe,timed_endpoints,37594
cryolite_sbe,wire_length_um,3.56367e+06
cryolite_sbe_burstcap,bench_clipped_pixels,2605
cryolite_sbe_burstcap,bench_cycles,23114
cryolite_sbe_burstcap,bench_frame_rate_khz,45.005
cryolite_sbe_burstcap,bench_latency_cycles,2115
cryolite_sbe_burstcap,bench_steady_end_ns,173745
cryolite_sbe_burstcap,bench_steady_start_ns,84865
cryolite_sbe_burstcap,bench_window_cal_writes,26
cryolite_sbe_burstcap,bench_window_coefficient_bits_toggled,120
cryolite_sbe_burstcap,bench_window_frame_rate_khz,45.005
cryolite_sbe_burstcap,bench_window_rx_valid_percent,92.7
cryolite_sbe_burstcap,bench_window_tx_valid_percent,92.2
cryolite_sbe_burstcap,cell_area_um2,716634
cryolite_sbe_burstcap,core_area_um2,4.105e+06
cryolite_sbe_burstcap,die_area_um2,7.57262e+06
cryolite_sbe_burstcap,excepted_endpoints,1036
cryolite_sbe_burstcap,exceptions,28
cryolite_sbe_burstcap,hold_slack_ns,0.062317
cryolite_sbe_burstcap,max_delays_ns,10
cryolite_sbe_burstcap,multicycles,3
cryolite_sbe_burstcap,period_ns,10
cryolite_sbe_burstcap,power_mw,125.503
cryolite_sbe_burstcap,setup_slack_ns,0.301271
cryolite_sbe_burstcap,synth_cells,45462
cryolite_sbe_burstcap,timed_endpoints,37797
cryolite_sbe_burstcap,wire_length_um,3.5836e+06
cryolite_sbe_clipped,bench_clipped_pixels,2605
cryolite_sbe_clipped,bench_cycles,23114
cryolite_sbe_clipped,bench_frame_rate_khz,45.005
cryolite_sbe_clipped,bench_latency_cycles,2115
cryolite_sbe_clipped,bench_steady_end_ns,173745
cryolite_sbe_clipped,bench_steady_start_ns,84865
cryolite_sbe_clipped,bench_window_cal_writes,26
cryolite_sbe_clipped,bench_window_coefficient_bits_toggled,120
cryolite_sbe_clipped,bench_window_frame_rate_khz,45.005
cryolite_sbe_clipped,bench_window_rx_valid_percent,92.7
cryolite_sbe_clipped,bench_window_tx_valid_percent,92.2
cryolite_sbe_clipped,cell_area_um2,715371
cryolite_sbe_clipped,core_area_um2,4.105e+06
cryolite_sbe_clipped,die_area_um2,7.57262e+06
cryolite_sbe_clipped,excepted_endpoints,1036
cryolite_sbe_clipped,exceptions,28
cryolite_sbe_clipped,hold_slack_ns,0.059497
cryolite_sbe_clipped,max_delays_ns,10
cryolite_sbe_clipped,multicycles,3
cryolite_sbe_clipped,period_ns,10
cryolite_sbe_clipped,power_mw,125.417
cryolite_sbe_clipped,setup_slack_ns,0.301844
cryolite_sbe_clipped,synth_cells,45215
cryolite_sbe_clipped,timed_endpoints,37713
cryolite_sbe_clipped,wire_length_um,3.57904e+06
cryolite_sbe_linkfix,bench_clipped_pixels,2605
cryolite_sbe_linkfix,bench_cycles,23114
cryolite_sbe_linkfix,bench_frame_rate_khz,45.005
cryolite_sbe_linkfix,bench_latency_cycles,2115
cryolite_sbe_linkfix,bench_steady_end_ns,173745
cryolite_sbe_linkfix,bench_steady_start_ns,84865
cryolite_sbe_linkfix,bench_window_cal_writes,26
cryolite_sbe_linkfix,bench_window_coefficient_bits_toggled,120
cryolite_sbe_linkfix,bench_window_frame_rate_khz,45.005
cryolite_sbe_linkfix,bench_window_rx_valid_percent,92.7
cryolite_sbe_linkfix,bench_window_tx_valid_percent,92.2
cryolite_sbe_linkfix,cell_area_um2,715385
cryolite_sbe_linkfix,core_area_um2,4.105e+06
cryolite_sbe_linkfix,die_area_um2,7.57262e+06
cryolite_sbe_linkfix,excepted_endpoints,1036
cryolite_sbe_linkfix,exceptions,28
cryolite_sbe_linkfix,hold_slack_ns,0.062317
cryolite_sbe_linkfix,max_delays_ns,10
cryolite_sbe_linkfix,multicycles,3
cryolite_sbe_linkfix,period_ns,10
cryolite_sbe_linkfix,power_mw,125.416
cryolite_sbe_linkfix,setup_slack_ns,0.301271
cryolite_sbe_linkfix,synth_cells,45238
cryolite_sbe_linkfix,timed_endpoints,37713
cryolite_sbe_linkfix,wire_length_um,3.58021e+06
