name,figure,value
isect_array,bench_contended_hit_latency_cycles,134
isect_array,bench_cycles,5242
isect_array,bench_hit_latency_cycles,111
isect_array,bench_lanes,1
isect_array,bench_row_pair_interval,24
isect_array,bench_single_leaf_pairs_per_cycle,0.166
isect_array,cell_area_um2,9325.59
isect_array,core_area_um2,135157
isect_array,die_area_um2,136757
isect_array,excepted_endpoints,576
isect_array,exceptions,6
isect_array,hold_slack_ns,-0.009617
isect_array,period_ns,0.833
isect_array,power_mw,201.394
isect_array,row_pair_interval_over_schedule,0
isect_array,setup_slack_ns,0.018315
isect_array,synth_cells,37246
isect_array,timed_endpoints,69710
isect_array,wire_length_um,837090
isect_array_g1333,bench_contended_hit_latency_cycles,134
isect_array_g1333,bench_cycles,5242
isect_array_g1333,bench_hit_latency_cycles,111
isect_array_g1333,bench_lanes,1
isect_array_g1333,bench_row_pair_interval,24
isect_array_g1333,bench_single_leaf_pairs_per_cycle,0.166
isect_array_g1333,cell_area_um2,9325.59
isect_array_g1333,core_area_um2,135157
isect_array_g1333,die_area_um2,136757
isect_array_g1333,excepted_endpoints,576
isect_array_g1333,exceptions,6
isect_array_g1333,hold_slack_ns,-0.009617
isect_array_g1333,period_ns,0.75
isect_array_g1333,power_mw,223.666
isect_array_g1333,row_pair_interval_over_schedule,0
isect_array_g1333,setup_slack_ns,-0.031682
isect_array_g1333,synth_cells,37246
isect_array_g1333,timed_endpoints,69710
isect_array_g1333,wire_length_um,837090
isect_tile,cell_area_um2,3815.83
isect_tile,core_area_um2,5080.84
isect_tile,die_area_um2,5393.43
isect_tile,excepted_endpoints,0
isect_tile,exceptions,2
isect_tile,hold_slack_ns,0.006367
isect_tile,period_ns,0.833
isect_tile,power_mw,8.36801
isect_tile,setup_slack_ns,0.019229
isect_tile,synth_cells,19489
isect_tile,timed_endpoints,22296
isect_tile,wire_length_um,129701
isect_tile_g1333,cell_area_um2,3815.83
isect_tile_g1333,core_area_um2,5080.84
isect_tile_g1333,die_area_um2,5393.43
isect_tile_g1333,excepted_endpoints,0
isect_tile_g1333,exceptions,2
isect_tile_g1333,hold_slack_ns,0.006367
isect_tile_g1333,period_ns,0.75
isect_tile_g1333,power_mw,9.2975
isect_tile_g1333,setup_slack_ns,-0.063771
isect_tile_g1333,synth_cells,19489
isect_tile_g1333,timed_endpoints,22296
isect_tile_g1333,wire_length_um,129701
