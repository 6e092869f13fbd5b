name,figure,value
wcb,bench_drain_latency_cycles,1
wcb,bench_long_round_trip_lines_per_cycle,0.273
wcb,bench_merge_elements_per_cycle,4
wcb,bench_merge_latency_cycles,3
wcb,bench_new_lines_per_cycle,0.5
wcb,cell_area_um2,10122.7
wcb,core_area_um2,22581.8
wcb,die_area_um2,23383.9
wcb,die_aspect_ratio,1.50151
wcb,excepted_endpoints,656
wcb,exceptions,11
wcb,hold_slack_ns,0.003595
wcb,max_delays_ns,21.25
wcb,period_ns,1.25
wcb,power_mw,82.8595
wcb,setup_slack_ns,0.003597
wcb,synth_cells,56827
wcb,timed_endpoints,81736
wcb,wire_length_um,716178
