name,figure,value
isect_tile,cell_area_um2,3737.52
isect_tile,core_area_um2,5080.84
isect_tile,die_area_um2,5393.43
isect_tile,excepted_endpoints,0
isect_tile,exceptions,2
isect_tile,hold_slack_ns,0.007132
isect_tile,period_ns,0.833
isect_tile,power_mw,11.0838
isect_tile,setup_slack_ns,0.012449
isect_tile,synth_cells,19536
isect_tile,timed_endpoints,22240
isect_tile,wire_length_um,127021
