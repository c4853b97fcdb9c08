name,figure,value
cfar,bench_tile_cycles,3551
cfar,cell_area_um2,699965
cfar,core_area_um2,4.76541e+06
cfar,die_area_um2,4.85899e+06
cfar,excepted_endpoints,468
cfar,exceptions,13
cfar,hold_slack_ns,0.105428
cfar,max_delays_ns,10
cfar,period_ns,12.195
cfar,power_mw,178.162
cfar,setup_slack_ns,0.473902
cfar,synth_cells,44792
cfar,timed_endpoints,71052
cfar,wire_length_um,4.21432e+06
cfar_eco,bench_tile_cycles,3551
cfar_eco,cell_area_um2,714763
cfar_eco,core_area_um2,4.76541e+06
cfar_eco,die_area_um2,4.85899e+06
cfar_eco,excepted_endpoints,468
cfar_eco,exceptions,13
cfar_eco,hold_slack_ns,0.104607
cfar_eco,max_delays_ns,10
cfar_eco,period_ns,12.195
cfar_eco,power_mw,179.826
cfar_eco,setup_slack_ns,0.248777
cfar_eco,synth_cells,44792
cfar_eco,timed_endpoints,71052
cfar_eco,wire_length_um,4.22289e+06
