name,figure,value
psi_lane,bench_cycles_per_lane_test,24
psi_lane,bench_lanes,16
psi_lane,bench_random_tests_per_kcycle,181.702
psi_lane,bench_tests_per_kcycle,666.667
psi_lane,cell_area_um2,3150.72
psi_lane,core_area_um2,5291.08
psi_lane,die_area_um2,5487.18
psi_lane,excepted_endpoints,0
psi_lane,exceptions,2
psi_lane,hold_slack_ns,0.00586
psi_lane,period_ns,1.25
psi_lane,power_mw,3.08668
psi_lane,setup_slack_ns,0.008604
psi_lane,synth_cells,19229
psi_lane,timed_endpoints,16276
psi_lane,wire_length_um,133307
psi_top,bench_cycles_per_lane_test,24
psi_top,bench_lanes,16
psi_top,bench_random_tests_per_kcycle,181.702
psi_top,bench_tests_per_kcycle,666.667
psi_top,cell_area_um2,5825.23
psi_top,core_area_um2,127189
psi_top,die_area_um2,128829
psi_top,excepted_endpoints,4
psi_top,exceptions,5
psi_top,hold_slack_ns,0.003518
psi_top,max_delays_ns,12.5
psi_top,period_ns,1.25
psi_top,power_mw,58.0017
psi_top,setup_slack_ns,0.007214
psi_top,synth_cells,20287
psi_top,timed_endpoints,43742
psi_top,wire_length_um,1.00521e+06
