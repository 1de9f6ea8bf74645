name,figure,value
agg_lane,bench_bypass_latency_cycles,5
agg_lane,bench_throughput_pct,100
agg_lane,cell_area_um2,3536.61
agg_lane,core_area_um2,7591.46
agg_lane,die_area_um2,8069.24
agg_lane,excepted_endpoints,44211
agg_lane,exceptions,16
agg_lane,hold_slack_ns,0.005023
agg_lane,max_delays_ns,26.6
agg_lane,period_ns,1
agg_lane,power_mw,23.9535
agg_lane,setup_slack_ns,0.013061
agg_lane,synth_cells,22320
agg_lane,timed_endpoints,28545
agg_lane,wire_length_um,140884
