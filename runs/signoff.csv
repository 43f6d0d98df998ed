name,figure,value
lapidary_tf,bench_event_cycles,160
lapidary_tf,bench_track_latency_cycles,306
lapidary_tf,bench_workload_truncated_seeds,0
lapidary_tf,cell_area_um2,7449.75
lapidary_tf,core_area_um2,17237.4
lapidary_tf,die_area_um2,17821
lapidary_tf,excepted_endpoints,928
lapidary_tf,exceptions,14
lapidary_tf,hold_slack_ns,0.008997
lapidary_tf,max_delays_ns,0.941
lapidary_tf,period_ns,0.941
lapidary_tf,power_mw,44.8363
lapidary_tf,setup_slack_ns,0.046758
lapidary_tf,synth_cells,36588
lapidary_tf,timed_endpoints,44140
lapidary_tf,wire_length_um,380510
