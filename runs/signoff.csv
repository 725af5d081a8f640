name,figure,value
nlic,bench_fifth_order_error_db,-1.57
nlic,bench_mbist_cycles,5134
nlic,bench_msps,16.622
nlic,cell_area_um2,811298
nlic,core_area_um2,2.01163e+06
nlic,die_area_um2,2.0562e+06
nlic,excepted_endpoints,2090
nlic,exceptions,26
nlic,hold_slack_ns,0.05155
nlic,max_delays_ns,7.5
nlic,period_ns,7.519
nlic,power_mw,56.9472
nlic,setup_slack_ns,0.377891
nlic,standard_cell_area_um2,557090
nlic,synth_cells,48477
nlic,timed_endpoints,32957
nlic,wire_length_um,2.38455e+06
