name,figure,value
psi_lane,bench_cycles_per_lane_test,24
psi_lane,bench_lanes,16
psi_lane,bench_random_tests_per_kcycle,185.099
psi_lane,bench_tests_per_kcycle,666.667
psi_lane,cell_area_um2,3265.64
psi_lane,core_area_um2,5291.08
psi_lane,die_area_um2,5487.18
psi_lane,excepted_endpoints,0
psi_lane,exceptions,2
psi_lane,hold_slack_ns,0.004087
psi_lane,period_ns,1.25
psi_lane,power_mw,3.55557
psi_lane,setup_slack_ns,-0.185766
psi_lane,synth_cells,19229
psi_lane,timed_endpoints,16276
psi_lane,wire_length_um,172311
