name,figure,value
agg_lane,bench_bypass_latency_cycles,5
agg_lane,bench_throughput_pct,100
agg_lane,cell_area_um2,3591.27
agg_lane,core_area_um2,7413.73
agg_lane,die_area_um2,7885.97
agg_lane,excepted_endpoints,41457
agg_lane,exceptions,16
agg_lane,hold_slack_ns,0.006599
agg_lane,max_delays_ns,26.6
agg_lane,period_ns,1
agg_lane,power_mw,23.9301
agg_lane,setup_slack_ns,0.067412
agg_lane,synth_cells,22705
agg_lane,timed_endpoints,28977
agg_lane,wire_length_um,137321
