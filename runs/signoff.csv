name,figure,value
cfar,bench_tile_cycles,3551
cfar,cell_area_um2,675472
cfar,core_area_um2,4.76541e+06
cfar,die_area_um2,4.85899e+06
cfar,excepted_endpoints,468
cfar,exceptions,13
cfar,hold_slack_ns,0.107203
cfar,max_delays_ns,10
cfar,period_ns,12.195
cfar,power_mw,175.4
cfar,setup_slack_ns,0.217373
cfar,synth_cells,44074
cfar,timed_endpoints,68838
cfar,wire_length_um,4.13153e+06
cfar_eco,bench_tile_cycles,3551
cfar_eco,cell_area_um2,690340
cfar_eco,core_area_um2,4.76541e+06
cfar_eco,die_area_um2,4.85899e+06
cfar_eco,excepted_endpoints,468
cfar_eco,exceptions,13
cfar_eco,hold_slack_ns,0.105133
cfar_eco,max_delays_ns,10
cfar_eco,period_ns,12.195
cfar_eco,power_mw,177.001
cfar_eco,setup_slack_ns,0.207084
cfar_eco,synth_cells,44074
cfar_eco,timed_endpoints,68838
cfar_eco,wire_length_um,4.13864e+06
