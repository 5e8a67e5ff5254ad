name,figure,value
lane-base,bench_cycles_per_beat,1.1804
lane-base,cell_area_um2,3353.92
lane-base,core_area_um2,6949.11
lane-base,die_area_um2,7313.95
lane-base,excepted_endpoints,0
lane-base,exceptions,2
lane-base,hold_slack_ns,0.005705
lane-base,period_ns,1.066
lane-base,power_mw,18.524
lane-base,setup_slack_ns,0.0053
lane-base,synth_cells,20507
lane-base,timed_endpoints,15414
lane-base,wire_length_um,105070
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
