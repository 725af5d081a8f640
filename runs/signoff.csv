name,figure,value
nlic,bench_fifth_order_error_db,-1.57
nlic,bench_msps,16.622
nlic,cell_area_um2,785904
nlic,core_area_um2,1.96805e+06
nlic,die_area_um2,2.01217e+06
nlic,excepted_endpoints,1874
nlic,exceptions,22
nlic,hold_slack_ns,0.046886
nlic,max_delays_ns,7.5
nlic,period_ns,7.519
nlic,power_mw,54.7117
nlic,setup_slack_ns,0.219412
nlic,standard_cell_area_um2,531696
nlic,synth_cells,47457
nlic,timed_endpoints,32377
nlic,wire_length_um,2.25441e+06
