name,figure,value
porgy,bench_apply_cycles_per_pixel,2
porgy,bench_cycles,153145
porgy,bench_latency_cycles,16
porgy,bench_mbist_cycles,5142
porgy,bench_stats_cycles_per_pair,3.054
porgy,cell_area_um2,22228.1
porgy,core_area_um2,75162.8
porgy,die_area_um2,76424.9
porgy,die_aspect,2
porgy,excepted_endpoints,5402
porgy,exceptions,10
porgy,hold_slack_ns,0.002958
porgy,max_delays_ns,10.8417
porgy,multicycles,3
porgy,period_ns,0.8417
porgy,power_mw,199.432
porgy,setup_slack_ns,0.014805
porgy,synth_cells,122738
porgy,timed_endpoints,232012
porgy,wire_length_um,947791
