name,figure,value
nlic,bench_msps,16.622
nlic,cell_area_um2,953620
nlic,core_area_um2,2.28595e+06
nlic,die_area_um2,2.33346e+06
nlic,excepted_endpoints,1842
nlic,exceptions,22
nlic,hold_slack_ns,0.036371
nlic,max_delays_ns,7.5
nlic,period_ns,7.519
nlic,power_mw,68.1509
nlic,setup_slack_ns,0.637654
nlic,synth_cells,58510
nlic,timed_endpoints,38703
nlic,wire_length_um,2.57998e+06
nlic_eco,bench_fifth_order_error_db,-1.57
nlic_eco,bench_msps,16.622
nlic_eco,cell_area_um2,993083
nlic_eco,core_area_um2,2.28595e+06
nlic_eco,die_area_um2,2.33346e+06
nlic_eco,excepted_endpoints,1874
nlic_eco,exceptions,22
nlic_eco,hold_slack_ns,0.036201
nlic_eco,max_delays_ns,7.5
nlic_eco,period_ns,7.519
nlic_eco,power_mw,71.5118
nlic_eco,setup_slack_ns,0.164777
nlic_eco,synth_cells,59894
nlic_eco,timed_endpoints,39291
nlic_eco,wire_length_um,2.77437e+06
