name,figure,value
sfc,bench_cycles,29046
sfc,bench_latency_cycles,23
sfc,bench_pixels_per_cycle,1
sfc,cell_area_um2,6760.54
sfc,core_area_um2,36531.4
sfc,die_area_um2,38226
sfc,excepted_endpoints,114
sfc,exceptions,15
sfc,hold_slack_ns,0.001537
sfc,max_delays_ns,1
sfc,period_ns,1
sfc,power_mw,163.427
sfc,setup_slack_ns,0.02508
sfc,synth_cells,35768
sfc,timed_endpoints,40599
sfc,wire_length_um,414560
sfc_1200,bench_cycles,29077
sfc_1200,bench_latency_cycles,23
sfc_1200,bench_pixels_per_cycle,1
sfc_1200,cell_area_um2,6971.06
sfc_1200,core_area_um2,36531.4
sfc_1200,die_area_um2,38226
sfc_1200,excepted_endpoints,162
sfc_1200,exceptions,22
sfc_1200,hold_slack_ns,0.002213
sfc_1200,max_delays_ns,0.833
sfc_1200,period_ns,0.833
sfc_1200,power_mw,196.141
sfc_1200,setup_slack_ns,0.01563
sfc_1200,synth_cells,37066
sfc_1200,timed_endpoints,61080
sfc_1200,wire_length_um,414525
sfc_1200_chain7_head,bench_cycles,29077
sfc_1200_chain7_head,bench_latency_cycles,23
sfc_1200_chain7_head,bench_pixels_per_cycle,1
sfc_1200_chain7_head,cell_area_um2,6971.06
sfc_1200_chain7_head,core_area_um2,36531.4
sfc_1200_chain7_head,die_area_um2,38226
sfc_1200_chain7_head,excepted_endpoints,162
sfc_1200_chain7_head,exceptions,22
sfc_1200_chain7_head,hold_slack_ns,0.002213
sfc_1200_chain7_head,max_delays_ns,0.833
sfc_1200_chain7_head,period_ns,0.833
sfc_1200_chain7_head,power_mw,196.141
sfc_1200_chain7_head,setup_slack_ns,0.01563
sfc_1200_chain7_head,synth_cells,37066
sfc_1200_chain7_head,timed_endpoints,61080
sfc_1200_chain7_head,wire_length_um,414542
sfc_band_write_delay,bench_cycles,29046
sfc_band_write_delay,bench_latency_cycles,23
sfc_band_write_delay,bench_pixels_per_cycle,1
sfc_band_write_delay,cell_area_um2,6774.99
sfc_band_write_delay,core_area_um2,36531.4
sfc_band_write_delay,die_area_um2,38226
sfc_band_write_delay,excepted_endpoints,114
sfc_band_write_delay,exceptions,15
sfc_band_write_delay,hold_slack_ns,0.00135
sfc_band_write_delay,max_delays_ns,1
sfc_band_write_delay,period_ns,1
sfc_band_write_delay,power_mw,163.477
sfc_band_write_delay,setup_slack_ns,0.026167
sfc_band_write_delay,synth_cells,35395
sfc_band_write_delay,timed_endpoints,40723
sfc_band_write_delay,wire_length_um,414791
sfc_capture,bench_cycles,29046
sfc_capture,bench_latency_cycles,23
sfc_capture,bench_pixels_per_cycle,1
sfc_capture,cell_area_um2,6774.99
sfc_capture,core_area_um2,36531.4
sfc_capture,die_area_um2,38226
sfc_capture,excepted_endpoints,162
sfc_capture,exceptions,22
sfc_capture,hold_slack_ns,0.00135
sfc_capture,max_delays_ns,1
sfc_capture,period_ns,1
sfc_capture,power_mw,163.477
sfc_capture,setup_slack_ns,0.026167
sfc_capture,synth_cells,35395
sfc_capture,timed_endpoints,61080
sfc_capture,wire_length_um,414791
sfc_chain7_head,bench_cycles,29046
sfc_chain7_head,bench_latency_cycles,23
sfc_chain7_head,bench_pixels_per_cycle,1
sfc_chain7_head,cell_area_um2,6774.99
sfc_chain7_head,core_area_um2,36531.4
sfc_chain7_head,die_area_um2,38226
sfc_chain7_head,excepted_endpoints,162
sfc_chain7_head,exceptions,22
sfc_chain7_head,hold_slack_ns,0.001298
sfc_chain7_head,max_delays_ns,1
sfc_chain7_head,period_ns,1
sfc_chain7_head,power_mw,163.478
sfc_chain7_head,setup_slack_ns,0.027332
sfc_chain7_head,synth_cells,35395
sfc_chain7_head,timed_endpoints,61080
sfc_chain7_head,wire_length_um,414781
sfc_compact,bench_cycles,29046
sfc_compact,bench_latency_cycles,23
sfc_compact,bench_pixels_per_cycle,1
sfc_compact,bench_selftest_run_cycles,56323
sfc_compact,cell_area_um2,7646.96
sfc_compact,core_area_um2,32959.6
sfc_compact,die_area_um2,34570.2
sfc_compact,excepted_endpoints,162
sfc_compact,exceptions,22
sfc_compact,hold_slack_ns,0.004033
sfc_compact,max_delays_ns,1
sfc_compact,period_ns,1
sfc_compact,power_mw,165.099
sfc_compact,setup_slack_ns,0.029099
sfc_compact,synth_cells,42141
sfc_compact,timed_endpoints,61854
sfc_compact,wire_length_um,439581
sfc_compact_1200,bench_cycles,29077
sfc_compact_1200,bench_latency_cycles,23
sfc_compact_1200,bench_pixels_per_cycle,1
sfc_compact_1200,bench_selftest_run_cycles,56323
sfc_compact_1200,cell_area_um2,7758.59
sfc_compact_1200,core_area_um2,32959.6
sfc_compact_1200,die_area_um2,34570.2
sfc_compact_1200,excepted_endpoints,162
sfc_compact_1200,exceptions,22
sfc_compact_1200,hold_slack_ns,0.005004
sfc_compact_1200,max_delays_ns,0.833
sfc_compact_1200,period_ns,0.833
sfc_compact_1200,power_mw,197.2
sfc_compact_1200,setup_slack_ns,0.018583
sfc_compact_1200,synth_cells,43584
sfc_compact_1200,timed_endpoints,61854
sfc_compact_1200,wire_length_um,439034
sfc_compact_1200_output_reset,bench_cycles,29077
sfc_compact_1200_output_reset,bench_latency_cycles,23
sfc_compact_1200_output_reset,bench_pixels_per_cycle,1
sfc_compact_1200_output_reset,bench_selftest_run_cycles,56323
sfc_compact_1200_output_reset,cell_area_um2,7793.84
sfc_compact_1200_output_reset,core_area_um2,32959.6
sfc_compact_1200_output_reset,die_area_um2,34570.2
sfc_compact_1200_output_reset,excepted_endpoints,18744
sfc_compact_1200_output_reset,exceptions,23
sfc_compact_1200_output_reset,hold_slack_ns,0.004909
sfc_compact_1200_output_reset,max_delays_ns,0.833
sfc_compact_1200_output_reset,period_ns,0.833
sfc_compact_1200_output_reset,power_mw,197.894
sfc_compact_1200_output_reset,setup_slack_ns,0.030586
sfc_compact_1200_output_reset,synth_cells,43788
sfc_compact_1200_output_reset,timed_endpoints,71145
sfc_compact_1200_output_reset,wire_length_um,450911
sfc_mbist,bench_cycles,29046
sfc_mbist,bench_latency_cycles,23
sfc_mbist,bench_pixels_per_cycle,1
sfc_mbist,bench_selftest_run_cycles,56323
sfc_mbist,cell_area_um2,6974.23
sfc_mbist,core_area_um2,36531.4
sfc_mbist,die_area_um2,38226
sfc_mbist,excepted_endpoints,162
sfc_mbist,exceptions,22
sfc_mbist,hold_slack_ns,0.001934
sfc_mbist,max_delays_ns,1
sfc_mbist,period_ns,1
sfc_mbist,power_mw,163.983
sfc_mbist,setup_slack_ns,0.04218
sfc_mbist,synth_cells,36491
sfc_mbist,timed_endpoints,61836
sfc_mbist,wire_length_um,428719
sfc_mbist_overtemp_release,bench_cycles,29046
sfc_mbist_overtemp_release,bench_latency_cycles,23
sfc_mbist_overtemp_release,bench_pixels_per_cycle,1
sfc_mbist_overtemp_release,bench_selftest_run_cycles,56323
sfc_mbist_overtemp_release,cell_area_um2,6974.23
sfc_mbist_overtemp_release,core_area_um2,36531.4
sfc_mbist_overtemp_release,die_area_um2,38226
sfc_mbist_overtemp_release,excepted_endpoints,162
sfc_mbist_overtemp_release,exceptions,22
sfc_mbist_overtemp_release,hold_slack_ns,0.001934
sfc_mbist_overtemp_release,max_delays_ns,1
sfc_mbist_overtemp_release,period_ns,1
sfc_mbist_overtemp_release,power_mw,163.984
sfc_mbist_overtemp_release,setup_slack_ns,0.042179
sfc_mbist_overtemp_release,synth_cells,36370
sfc_mbist_overtemp_release,timed_endpoints,61854
sfc_mbist_overtemp_release,wire_length_um,429122
