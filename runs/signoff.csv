name,figure,value
dm_tile,bench_amplitudes_per_cycle,8
dm_tile,bench_cycles,3692
dm_tile,cell_area_um2,3437.07
dm_tile,core_area_um2,5418.86
dm_tile,die_area_um2,5615.52
dm_tile,excepted_endpoints,0
dm_tile,exceptions,2
dm_tile,hold_slack_ns,0.009929
dm_tile,period_ns,0.909
dm_tile,power_mw,7.4923
dm_tile,setup_slack_ns,0.011452
dm_tile,synth_cells,21370
dm_tile,timed_endpoints,17038
dm_tile,wire_length_um,102280
dm_top,bench_amplitudes_per_cycle,8
dm_top,bench_cycles,3692
dm_top,cell_area_um2,1928.44
dm_top,core_area_um2,66092
dm_top,die_area_um2,66664
dm_top,excepted_endpoints,336
dm_top,exceptions,13
dm_top,hold_slack_ns,0.003212
dm_top,max_delays_ns,0.909
dm_top,own_power_mw,4.17454
dm_top,period_ns,0.909
dm_top,power_mw,93.6538
dm_top,setup_slack_ns,0.032286
dm_top,synth_cells,9788
dm_top,timed_endpoints,12402
dm_top,wire_length_um,145698
