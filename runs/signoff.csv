name,figure,value
lane-base,bench_cycles_per_beat,1.1805
lane-base,cell_area_um2,3274.9
lane-base,core_area_um2,6847.5
lane-base,die_area_um2,7209.66
lane-base,excepted_endpoints,0
lane-base,exceptions,2
lane-base,hold_slack_ns,0.004176
lane-base,period_ns,1.066
lane-base,power_mw,13.9374
lane-base,setup_slack_ns,0.013963
lane-base,synth_cells,19834
lane-base,timed_endpoints,15540
lane-base,wire_length_um,97507.9
lane-eco,bench_cycles_per_beat,1.1805
lane-eco,cell_area_um2,3289.12
lane-eco,core_area_um2,6847.5
lane-eco,die_area_um2,7209.66
lane-eco,eco_cells,151
lane-eco,excepted_endpoints,0
lane-eco,exceptions,2
lane-eco,hold_slack_ns,0.004015
lane-eco,period_ns,1.066
lane-eco,power_mw,13.9522
lane-eco,setup_slack_ns,0.010668
lane-eco,synth_cells,19722
lane-eco,timed_endpoints,15544
lane-eco,wire_length_um,99960.4
policy-base,bench_cycles_per_beat,1.1804
policy-base,cell_area_um2,8298.19
policy-base,core_area_um2,32468.2
policy-base,die_area_um2,33251.6
policy-base,excepted_endpoints,0
policy-base,exceptions,2
policy-base,hold_slack_ns,0.004389
policy-base,period_ns,1.066
policy-base,power_mw,44.7006
policy-base,setup_slack_ns,0.016109
policy-base,synth_cells,36689
policy-base,timed_endpoints,41842
policy-base,wire_length_um,481665
top-base,bench_cycles_per_beat,1.1805
top-base,cell_area_um2,3877.71
top-base,core_area_um2,76844
top-base,die_area_um2,78121.8
top-base,excepted_endpoints,3724
top-base,exceptions,14
top-base,hold_slack_ns,0.00611
top-base,max_delays_ns,3.198
top-base,multicycles,3
top-base,period_ns,1.066
top-base,power_mw,114.096
top-base,setup_slack_ns,0.001452
top-base,synth_cells,23038
top-base,timed_endpoints,18652
top-base,wire_length_um,399732
top-eco,bench_cycles_per_beat,1.1805
top-eco,cell_area_um2,3877.71
top-eco,core_area_um2,76844
top-eco,die_area_um2,78121.8
top-eco,excepted_endpoints,3724
top-eco,exceptions,14
top-eco,hold_slack_ns,0.00611
top-eco,max_delays_ns,3.198
top-eco,multicycles,3
top-eco,period_ns,1.066
top-eco,power_mw,114.155
top-eco,setup_slack_ns,0.001452
top-eco,synth_cells,23038
top-eco,timed_endpoints,18652
top-eco,wire_length_um,399732
