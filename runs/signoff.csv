name,figure,value
rast,bench_pass_cycles,2
rast,bench_tile_cycles,6156
rast,cell_area_um2,9296.18
rast,core_area_um2,24989
rast,die_area_um2,25719.1
rast,excepted_endpoints,524
rast,exceptions,14
rast,hold_slack_ns,0.009417
rast,max_delays_ns,0.941
rast,period_ns,0.941
rast,power_mw,75.9413
rast,setup_slack_ns,0.026744
rast,synth_cells,59391
rast,timed_endpoints,38902
rast,wire_length_um,313284
rast_tone,bench_pass_cycles,2
rast_tone,bench_tile_cycles,6156
rast_tone,cell_area_um2,9328.33
rast_tone,core_area_um2,24989
rast_tone,die_area_um2,25719.1
rast_tone,excepted_endpoints,528
rast_tone,exceptions,14
rast_tone,hold_slack_ns,0.009662
rast_tone,max_delays_ns,0.941
rast_tone,period_ns,0.941
rast_tone,power_mw,75.9645
rast_tone,setup_slack_ns,0.027372
rast_tone,synth_cells,59643
rast_tone,timed_endpoints,38950
rast_tone,wire_length_um,314690
