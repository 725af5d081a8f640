name,figure,value
nlic,cell_area_um2,953620
nlic,core_area_um2,2.28595e+06
nlic,die_area_um2,2.33346e+06
nlic,hold_slack_ns,0.036371
nlic,period_ns,7.519
nlic,power_mw,68.1509
nlic,setup_slack_ns,0.637654
nlic,synth_cells,58510
