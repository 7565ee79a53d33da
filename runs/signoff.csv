name,figure,value
dm_tile,bench_amplitudes_per_cycle,8
dm_tile,bench_cycles,3692
dm_tile,cell_area_um2,3451.44
dm_tile,core_area_um2,5418.86
dm_tile,die_area_um2,5615.52
dm_tile,excepted_endpoints,0
dm_tile,exceptions,2
dm_tile,hold_slack_ns,0.008893
dm_tile,period_ns,0.909
dm_tile,power_mw,8.13935
dm_tile,setup_slack_ns,0.028806
dm_tile,synth_cells,21386
dm_tile,timed_endpoints,16966
dm_tile,wire_length_um,103516
