name,figure,value
cfar,bench_tile_cycles,3551
cfar,cell_area_um2,692363
cfar,core_area_um2,4.76541e+06
cfar,die_area_um2,4.85899e+06
cfar,excepted_endpoints,470
cfar,exceptions,13
cfar,hold_slack_ns,0.105089
cfar,max_delays_ns,10
cfar,period_ns,12.195
cfar,power_mw,177.091
cfar,setup_slack_ns,0.122707
cfar,synth_cells,68103
cfar,timed_endpoints,69031
cfar,wire_length_um,4.70124e+06
cfar_eco,bench_tile_cycles,3551
cfar_eco,cell_area_um2,706802
cfar_eco,core_area_um2,4.76541e+06
cfar_eco,die_area_um2,4.85899e+06
cfar_eco,excepted_endpoints,470
cfar_eco,exceptions,13
cfar_eco,hold_slack_ns,0.101188
cfar_eco,max_delays_ns,10
cfar_eco,period_ns,12.195
cfar_eco,power_mw,178.781
cfar_eco,setup_slack_ns,0.126774
cfar_eco,synth_cells,68103
cfar_eco,timed_endpoints,69031
cfar_eco,wire_length_um,4.70797e+06
