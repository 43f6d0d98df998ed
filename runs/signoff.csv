name,figure,value
lapidary_tf,bench_event_cycles,160
lapidary_tf,bench_track_latency_cycles,306
lapidary_tf,bench_workload_truncated_seeds,0
lapidary_tf,cell_area_um2,7452.52
lapidary_tf,core_area_um2,17237.4
lapidary_tf,die_area_um2,17821
lapidary_tf,excepted_endpoints,33991
lapidary_tf,exceptions,15
lapidary_tf,hold_slack_ns,0.008997
lapidary_tf,max_delays_ns,5.941
lapidary_tf,period_ns,0.941
lapidary_tf,power_mw,44.8392
lapidary_tf,setup_slack_ns,0.046791
lapidary_tf,synth_cells,36796
lapidary_tf,timed_endpoints,55161
lapidary_tf,wire_length_um,381147
lapidary_tf_1150,bench_event_cycles,160
lapidary_tf_1150,bench_track_latency_cycles,306
lapidary_tf_1150,bench_workload_truncated_seeds,0
lapidary_tf_1150,cell_area_um2,7439.58
lapidary_tf_1150,core_area_um2,17237.4
lapidary_tf_1150,die_area_um2,17821
lapidary_tf_1150,excepted_endpoints,33991
lapidary_tf_1150,exceptions,15
lapidary_tf_1150,hold_slack_ns,0.008872
lapidary_tf_1150,max_delays_ns,6.811
lapidary_tf_1150,period_ns,0.87
lapidary_tf_1150,power_mw,47.8693
lapidary_tf_1150,setup_slack_ns,0.030305
lapidary_tf_1150,synth_cells,36796
lapidary_tf_1150,timed_endpoints,55161
lapidary_tf_1150,wire_length_um,382604
lapidary_tf_1150_min_hits,bench_event_cycles,160
lapidary_tf_1150_min_hits,bench_min3_event_cycles,160
lapidary_tf_1150_min_hits,bench_min3_track_latency_cycles,306
lapidary_tf_1150_min_hits,bench_min3_truncated_seeds,0
lapidary_tf_1150_min_hits,bench_min4_event_cycles,160
lapidary_tf_1150_min_hits,bench_min4_track_latency_cycles,306
lapidary_tf_1150_min_hits,bench_min4_truncated_seeds,0
lapidary_tf_1150_min_hits,bench_track_latency_cycles,306
lapidary_tf_1150_min_hits,bench_workload_truncated_seeds,0
lapidary_tf_1150_min_hits,cell_area_um2,7474.2
lapidary_tf_1150_min_hits,core_area_um2,17237.4
lapidary_tf_1150_min_hits,die_area_um2,17821
lapidary_tf_1150_min_hits,excepted_endpoints,34039
lapidary_tf_1150_min_hits,exceptions,15
lapidary_tf_1150_min_hits,hold_slack_ns,0.008872
lapidary_tf_1150_min_hits,max_delays_ns,6.811
lapidary_tf_1150_min_hits,period_ns,0.87
lapidary_tf_1150_min_hits,power_mw,47.889
lapidary_tf_1150_min_hits,setup_slack_ns,0.030318
lapidary_tf_1150_min_hits,synth_cells,36700
lapidary_tf_1150_min_hits,timed_endpoints,55221
lapidary_tf_1150_min_hits,wire_length_um,387058
lapidary_tf_min_hits,bench_event_cycles,160
lapidary_tf_min_hits,bench_min3_event_cycles,160
lapidary_tf_min_hits,bench_min3_track_latency_cycles,306
lapidary_tf_min_hits,bench_min3_truncated_seeds,0
lapidary_tf_min_hits,bench_min4_event_cycles,160
lapidary_tf_min_hits,bench_min4_track_latency_cycles,306
lapidary_tf_min_hits,bench_min4_truncated_seeds,0
lapidary_tf_min_hits,bench_track_latency_cycles,306
lapidary_tf_min_hits,bench_workload_truncated_seeds,0
lapidary_tf_min_hits,cell_area_um2,7486.35
lapidary_tf_min_hits,core_area_um2,17237.4
lapidary_tf_min_hits,die_area_um2,17821
lapidary_tf_min_hits,excepted_endpoints,34039
lapidary_tf_min_hits,exceptions,15
lapidary_tf_min_hits,hold_slack_ns,0.009564
lapidary_tf_min_hits,max_delays_ns,5.941
lapidary_tf_min_hits,period_ns,0.941
lapidary_tf_min_hits,power_mw,44.8572
lapidary_tf_min_hits,setup_slack_ns,0.046857
lapidary_tf_min_hits,synth_cells,36700
lapidary_tf_min_hits,timed_endpoints,55221
lapidary_tf_min_hits,wire_length_um,385361
lapidary_tf_wide,bench_event_cycles,160
lapidary_tf_wide,bench_track_latency_cycles,277
lapidary_tf_wide,bench_workload_truncated_seeds,0
lapidary_tf_wide,cell_area_um2,9669.69
lapidary_tf_wide,core_area_um2,20911.1
lapidary_tf_wide,die_area_um2,21553.5
lapidary_tf_wide,excepted_endpoints,46099
lapidary_tf_wide,exceptions,15
lapidary_tf_wide,hold_slack_ns,0.008173
lapidary_tf_wide,max_delays_ns,5.941
lapidary_tf_wide,period_ns,0.941
lapidary_tf_wide,power_mw,46.6241
lapidary_tf_wide,setup_slack_ns,0.041332
lapidary_tf_wide,synth_cells,46486
lapidary_tf_wide,timed_endpoints,75581
lapidary_tf_wide,wire_length_um,449427
lapidary_tf_wide_min_hits,bench_event_cycles,160
lapidary_tf_wide_min_hits,bench_full_windows_min3_event_cycles,160
lapidary_tf_wide_min_hits,bench_full_windows_min3_track_latency_cycles,311
lapidary_tf_wide_min_hits,bench_full_windows_min3_truncated_seeds,0
lapidary_tf_wide_min_hits,bench_full_windows_min4_event_cycles,160
lapidary_tf_wide_min_hits,bench_full_windows_min4_track_latency_cycles,311
lapidary_tf_wide_min_hits,bench_full_windows_min4_truncated_seeds,0
lapidary_tf_wide_min_hits,bench_min3_event_cycles,160
lapidary_tf_wide_min_hits,bench_min3_track_latency_cycles,277
lapidary_tf_wide_min_hits,bench_min3_truncated_seeds,0
lapidary_tf_wide_min_hits,bench_min4_event_cycles,160
lapidary_tf_wide_min_hits,bench_min4_track_latency_cycles,277
lapidary_tf_wide_min_hits,bench_min4_truncated_seeds,0
lapidary_tf_wide_min_hits,bench_track_latency_cycles,277
lapidary_tf_wide_min_hits,bench_workload_truncated_seeds,0
lapidary_tf_wide_min_hits,cell_area_um2,9847.13
lapidary_tf_wide_min_hits,core_area_um2,20911.1
lapidary_tf_wide_min_hits,die_area_um2,21553.5
lapidary_tf_wide_min_hits,excepted_endpoints,46387
lapidary_tf_wide_min_hits,exceptions,15
lapidary_tf_wide_min_hits,hold_slack_ns,0.008344
lapidary_tf_wide_min_hits,max_delays_ns,5.941
lapidary_tf_wide_min_hits,period_ns,0.941
lapidary_tf_wide_min_hits,power_mw,46.7969
lapidary_tf_wide_min_hits,setup_slack_ns,0.039449
lapidary_tf_wide_min_hits,synth_cells,45965
lapidary_tf_wide_min_hits,timed_endpoints,75881
lapidary_tf_wide_min_hits,wire_length_um,459597
lapidary_tf_wide_min_hits_zwin,bench_event_cycles,160
lapidary_tf_wide_min_hits_zwin,bench_full_windows_min3_event_cycles,160
lapidary_tf_wide_min_hits_zwin,bench_full_windows_min3_track_latency_cycles,311
lapidary_tf_wide_min_hits_zwin,bench_full_windows_min3_truncated_seeds,0
lapidary_tf_wide_min_hits_zwin,bench_full_windows_min4_event_cycles,160
lapidary_tf_wide_min_hits_zwin,bench_full_windows_min4_track_latency_cycles,311
lapidary_tf_wide_min_hits_zwin,bench_full_windows_min4_truncated_seeds,0
lapidary_tf_wide_min_hits_zwin,bench_min3_event_cycles,160
lapidary_tf_wide_min_hits_zwin,bench_min3_track_latency_cycles,277
lapidary_tf_wide_min_hits_zwin,bench_min3_truncated_seeds,0
lapidary_tf_wide_min_hits_zwin,bench_min4_event_cycles,160
lapidary_tf_wide_min_hits_zwin,bench_min4_track_latency_cycles,277
lapidary_tf_wide_min_hits_zwin,bench_min4_truncated_seeds,0
lapidary_tf_wide_min_hits_zwin,bench_track_latency_cycles,277
lapidary_tf_wide_min_hits_zwin,bench_workload_truncated_seeds,0
lapidary_tf_wide_min_hits_zwin,cell_area_um2,9847.13
lapidary_tf_wide_min_hits_zwin,core_area_um2,20911.1
lapidary_tf_wide_min_hits_zwin,die_area_um2,21553.5
lapidary_tf_wide_min_hits_zwin,excepted_endpoints,46387
lapidary_tf_wide_min_hits_zwin,exceptions,15
lapidary_tf_wide_min_hits_zwin,hold_slack_ns,0.008344
lapidary_tf_wide_min_hits_zwin,max_delays_ns,5.941
lapidary_tf_wide_min_hits_zwin,period_ns,0.941
lapidary_tf_wide_min_hits_zwin,power_mw,46.8092
lapidary_tf_wide_min_hits_zwin,setup_slack_ns,0.035651
lapidary_tf_wide_min_hits_zwin,synth_cells,45832
lapidary_tf_wide_min_hits_zwin,timed_endpoints,75881
lapidary_tf_wide_min_hits_zwin,wire_length_um,463042
