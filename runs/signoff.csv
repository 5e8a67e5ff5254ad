name,figure,value
lane-base,bench_cycles_per_beat,1.1805
lane-base,cell_area_um2,3590.06
lane-base,core_area_um2,6882.84
lane-base,die_area_um2,7245.94
lane-base,excepted_endpoints,0
lane-base,exceptions,2
lane-base,hold_slack_ns,0.005217
lane-base,period_ns,1.066
lane-base,power_mw,14.6581
lane-base,setup_slack_ns,0.019052
lane-base,synth_cells,22583
lane-base,timed_endpoints,15610
lane-base,wire_length_um,111491
lane-eco,bench_cycles_per_beat,1.1805
lane-eco,cell_area_um2,3603.9
lane-eco,core_area_um2,6882.84
lane-eco,die_area_um2,7245.94
lane-eco,eco_cells,147
lane-eco,excepted_endpoints,0
lane-eco,exceptions,2
lane-eco,hold_slack_ns,0.005325
lane-eco,period_ns,1.066
lane-eco,power_mw,14.6716
lane-eco,setup_slack_ns,0.019076
lane-eco,synth_cells,22523
lane-eco,timed_endpoints,15614
lane-eco,wire_length_um,113426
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
top-base,cell_area_um2,3953.89
top-base,core_area_um2,77012.2
top-base,die_area_um2,78291.9
top-base,excepted_endpoints,3724
top-base,exceptions,14
top-base,hold_slack_ns,0.009373
top-base,max_delays_ns,3.198
top-base,multicycles,3
top-base,period_ns,1.066
top-base,power_mw,117.05
top-base,setup_slack_ns,0.005434
top-base,synth_cells,23038
top-base,timed_endpoints,18652
top-base,wire_length_um,403409
top-eco,bench_cycles_per_beat,1.1805
top-eco,cell_area_um2,3953.89
top-eco,core_area_um2,77012.2
top-eco,die_area_um2,78291.9
top-eco,excepted_endpoints,3724
top-eco,exceptions,14
top-eco,hold_slack_ns,0.009373
top-eco,max_delays_ns,3.198
top-eco,multicycles,3
top-eco,period_ns,1.066
top-eco,power_mw,117.104
top-eco,setup_slack_ns,0.005434
top-eco,synth_cells,23038
top-eco,timed_endpoints,18652
top-eco,wire_length_um,403409
