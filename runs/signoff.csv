name,figure,value
kolda_ipr,bench_cfl_gap_cycles,9
kolda_ipr,bench_loop_gap_cycles,11
kolda_ipr,bench_narrow_samples_per_cycle,1.949
kolda_ipr,bench_samples_per_cycle,3.538
kolda_ipr,bench_stress_samples_per_cycle,2.964
kolda_ipr,cell_area_um2,15242.6
kolda_ipr,core_area_um2,35760.9
kolda_ipr,die_area_um2,37447
kolda_ipr,excepted_endpoints,39628
kolda_ipr,exceptions,4
kolda_ipr,hold_slack_ns,0.010921
kolda_ipr,multicycles,5
kolda_ipr,period_ns,0.952
kolda_ipr,power_mw,46.5339
kolda_ipr,setup_slack_ns,0.009738
kolda_ipr,synth_cells,77658
kolda_ipr,timed_endpoints,139811
kolda_ipr,wire_length_um,892443
