name,figure,value
kolda_ipr,bench_cfl_gap_cycles,9
kolda_ipr,bench_loop_gap_cycles,11
kolda_ipr,bench_narrow_samples_per_cycle,1.949
kolda_ipr,bench_samples_per_cycle,3.538
kolda_ipr,bench_stress_samples_per_cycle,2.964
kolda_ipr,cell_area_um2,15331.3
kolda_ipr,core_area_um2,35760.9
kolda_ipr,die_area_um2,37447
kolda_ipr,excepted_endpoints,39936
kolda_ipr,exceptions,4
kolda_ipr,hold_slack_ns,0.010619
kolda_ipr,multicycles,5
kolda_ipr,period_ns,0.952
kolda_ipr,power_mw,33.4255
kolda_ipr,setup_slack_ns,0.013059
kolda_ipr,synth_cells,78772
kolda_ipr,timed_endpoints,140865
kolda_ipr,wire_length_um,891471
kolda_ipr_1200,bench_cfl_gap_cycles,9
kolda_ipr_1200,bench_loop_gap_cycles,11
kolda_ipr_1200,bench_narrow_samples_per_cycle,1.949
kolda_ipr_1200,bench_samples_per_cycle,3.538
kolda_ipr_1200,bench_stress_samples_per_cycle,2.964
kolda_ipr_1200,cell_area_um2,15719
kolda_ipr_1200,core_area_um2,35760.9
kolda_ipr_1200,die_area_um2,37447
kolda_ipr_1200,excepted_endpoints,39936
kolda_ipr_1200,exceptions,4
kolda_ipr_1200,hold_slack_ns,0.009043
kolda_ipr_1200,multicycles,5
kolda_ipr_1200,period_ns,0.833
kolda_ipr_1200,power_mw,38.6423
kolda_ipr_1200,setup_slack_ns,0.005067
kolda_ipr_1200,synth_cells,80679
kolda_ipr_1200,timed_endpoints,140865
kolda_ipr_1200,wire_length_um,901397
