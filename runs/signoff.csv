name,figure,value
lapidary_tf,bench_event_cycles,160
lapidary_tf,bench_track_latency_cycles,306
lapidary_tf,bench_workload_truncated_seeds,0
lapidary_tf,cell_area_um2,7401.78
lapidary_tf,core_area_um2,17237.4
lapidary_tf,die_area_um2,17821
lapidary_tf,excepted_endpoints,928
lapidary_tf,exceptions,14
lapidary_tf,hold_slack_ns,0.009118
lapidary_tf,max_delays_ns,0.941
lapidary_tf,period_ns,0.941
lapidary_tf,power_mw,44.7922
lapidary_tf,setup_slack_ns,0.046153
lapidary_tf,synth_cells,36778
lapidary_tf,timed_endpoints,44090
lapidary_tf,wire_length_um,376692
