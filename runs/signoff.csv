name,figure,value
lane-base,bench_cycles_per_beat,1.1804
lane-base,cell_area_um2,3290.76
lane-base,core_area_um2,6882.84
lane-base,die_area_um2,7245.94
lane-base,excepted_endpoints,0
lane-base,exceptions,2
lane-base,hold_slack_ns,0.005325
lane-base,period_ns,1.066
lane-base,power_mw,18.3323
lane-base,setup_slack_ns,0.012817
lane-base,synth_cells,20130
lane-base,timed_endpoints,15604
lane-base,wire_length_um,99099.6
lane-eco,bench_cycles_per_beat,1.1804
lane-eco,cell_area_um2,3304.18
lane-eco,core_area_um2,6882.84
lane-eco,die_area_um2,7245.94
lane-eco,eco_cells,141
lane-eco,excepted_endpoints,0
lane-eco,exceptions,2
lane-eco,hold_slack_ns,0.005328
lane-eco,period_ns,1.066
lane-eco,power_mw,18.3478
lane-eco,setup_slack_ns,0.009222
lane-eco,synth_cells,20332
lane-eco,timed_endpoints,15608
lane-eco,wire_length_um,101477
policy-base,bench_cycles_per_beat,1.1804
policy-base,cell_area_um2,8111.5
policy-base,core_area_um2,32468.2
policy-base,die_area_um2,33251.6
policy-base,excepted_endpoints,0
policy-base,exceptions,2
policy-base,hold_slack_ns,0.007944
policy-base,period_ns,1.066
policy-base,power_mw,60.1576
policy-base,setup_slack_ns,0.014398
policy-base,synth_cells,36254
policy-base,timed_endpoints,41842
policy-base,wire_length_um,463520
