name,figure,value
sf_slice,bench_cycles,8382
sf_slice,bench_lookups_per_cycle,5.984
sf_slice,bench_max_latency_cycles,11
sf_slice,bench_oneway_lookups_per_cycle,0.67
sf_slice,bench_storm_end_ns,5789.4
sf_slice,bench_storm_lookups_per_cycle,4.614
sf_slice,bench_storm_start_ns,5011.3
sf_slice,cell_area_um2,11385.6
sf_slice,core_area_um2,32206.6
sf_slice,die_area_um2,32206.6
sf_slice,excepted_endpoints,0
sf_slice,exceptions,2
sf_slice,hold_slack_ns,0.008243
sf_slice,period_ns,0.909
sf_slice,power_mw,62.0905
sf_slice,setup_slack_ns,0.003246
sf_slice,synth_cells,57733
sf_slice,timed_endpoints,66406
sf_slice,wire_length_um,558187
