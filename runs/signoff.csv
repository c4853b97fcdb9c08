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
