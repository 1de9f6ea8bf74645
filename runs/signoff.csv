name,figure,value
agg_lane,bench_bypass_latency_cycles,5
agg_lane,bench_throughput_pct,100
agg_lane,cell_area_um2,3482.74
agg_lane,core_area_um2,7413.73
agg_lane,die_area_um2,7885.97
agg_lane,excepted_endpoints,40137
agg_lane,exceptions,16
agg_lane,hold_slack_ns,0.006152
agg_lane,max_delays_ns,26.6
agg_lane,period_ns,1
agg_lane,power_mw,24.0292
agg_lane,setup_slack_ns,0.027289
agg_lane,synth_cells,20947
agg_lane,timed_endpoints,28581
agg_lane,wire_length_um,138842
