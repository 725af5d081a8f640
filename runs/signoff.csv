name,figure,value
nlic,bench_fifth_order_error_db,-1.57
nlic,bench_mbist_cycles,5148
nlic,bench_msps,18.746
nlic,cell_area_um2,842611
nlic,core_area_um2,2.01163e+06
nlic,die_area_um2,2.0562e+06
nlic,excepted_endpoints,3240
nlic,exceptions,37
nlic,hold_slack_ns,0.072439
nlic,max_delays_ns,6.6
nlic,period_ns,6.667
nlic,power_mw,46.7341
nlic,setup_slack_ns,0.089868
nlic,standard_cell_area_um2,588403
nlic,synth_cells,51525
nlic,timed_endpoints,56777
nlic,wire_length_um,2.50746e+06
nlic_eco,bench_fifth_order_error_db,-1.57
nlic_eco,bench_mbist_cycles,5134
nlic_eco,bench_msps,16.622
nlic_eco,cell_area_um2,811298
nlic_eco,core_area_um2,2.01163e+06
nlic_eco,die_area_um2,2.0562e+06
nlic_eco,excepted_endpoints,2094
nlic_eco,exceptions,26
nlic_eco,hold_slack_ns,0.051315
nlic_eco,max_delays_ns,7.5
nlic_eco,period_ns,7.519
nlic_eco,power_mw,56.9571
nlic_eco,setup_slack_ns,0.377962
nlic_eco,standard_cell_area_um2,557090
nlic_eco,synth_cells,48507
nlic_eco,timed_endpoints,32969
nlic_eco,wire_length_um,2.38786e+06
