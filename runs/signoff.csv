name,figure,value
pleat_sf,bench_cycles,7501
pleat_sf,bench_lookups_per_cycle,5.984
pleat_sf,bench_max_latency_cycles,11
pleat_sf,bench_oneway_lookups_per_cycle,0.67
pleat_sf,bench_storm_end_ns,4924.1
pleat_sf,bench_storm_lookups_per_cycle,5.094
pleat_sf,bench_storm_start_ns,4248.7
pleat_sf,cell_area_um2,19305.8
pleat_sf,core_area_um2,274864
pleat_sf,die_area_um2,277153
pleat_sf,excepted_endpoints,25861
pleat_sf,exceptions,15
pleat_sf,hold_slack_ns,0.005306
pleat_sf,max_delays_ns,2.727
pleat_sf,period_ns,0.909
pleat_sf,power_mw,421.067
pleat_sf,setup_slack_ns,0
pleat_sf,synth_cells,79164
pleat_sf,timed_endpoints,108852
pleat_sf,wire_length_um,1.66568e+06
sf_slice,bench_cycles,7501
sf_slice,bench_lookups_per_cycle,5.984
sf_slice,bench_max_latency_cycles,11
sf_slice,bench_oneway_lookups_per_cycle,0.67
sf_slice,bench_storm_end_ns,4924.1
sf_slice,bench_storm_lookups_per_cycle,5.094
sf_slice,bench_storm_start_ns,4248.7
sf_slice,cell_area_um2,12678.6
sf_slice,core_area_um2,32206.6
sf_slice,die_area_um2,32206.6
sf_slice,excepted_endpoints,0
sf_slice,exceptions,1
sf_slice,hold_slack_ns,0.007449
sf_slice,period_ns,0.909
sf_slice,power_mw,63.9295
sf_slice,setup_slack_ns,0.002908
sf_slice,synth_cells,65250
sf_slice,timed_endpoints,87342
sf_slice,wire_length_um,617022
