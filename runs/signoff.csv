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
