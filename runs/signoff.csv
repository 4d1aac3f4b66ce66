name,figure,value
wdet_tap,bench_cycles,6299
wdet_tap,bench_mpixels_per_s,532.54
wdet_tap,bench_workload_end_ns,102668
wdet_tap,bench_workload_start_ns,56041.4
wdet_tap,cell_area_um2,653028
wdet_tap,core_area_um2,1.84205e+06
wdet_tap,die_area_um2,1.87498e+06
wdet_tap,excepted_endpoints,0
wdet_tap,exceptions,5
wdet_tap,hold_slack_ns,0.121776
wdet_tap,period_ns,7.407
wdet_tap,power_mw,29.0095
wdet_tap,setup_slack_ns,0.247026
wdet_tap,synth_cells,31827
wdet_tap,timed_endpoints,23179
wdet_tap,wire_length_um,1.93501e+06
wdet_tap_eco,bench_cycles,6299
wdet_tap_eco,bench_mpixels_per_s,532.54
wdet_tap_eco,bench_workload_end_ns,102668
wdet_tap_eco,bench_workload_start_ns,56041.4
wdet_tap_eco,cell_area_um2,666213
wdet_tap_eco,core_area_um2,1.84205e+06
wdet_tap_eco,die_area_um2,1.87498e+06
wdet_tap_eco,eco_cells_added_removed,571
wdet_tap_eco,excepted_endpoints,0
wdet_tap_eco,exceptions,5
wdet_tap_eco,hold_slack_ns,0.136783
wdet_tap_eco,period_ns,7.407
wdet_tap_eco,power_mw,29.5693
wdet_tap_eco,setup_slack_ns,0.20961
wdet_tap_eco,synth_cells,39087
wdet_tap_eco,timed_endpoints,23179
wdet_tap_eco,wire_length_um,1.96251e+06
wdet_top,bench_cycles,6299
wdet_top,bench_mpixels_per_s,532.54
wdet_top,bench_workload_end_ns,102668
wdet_top,bench_workload_start_ns,56041.4
wdet_top,cell_area_um2,439874
wdet_top,core_area_um2,839806
wdet_top,die_area_um2,8.55949e+06
wdet_top,excepted_endpoints,592
wdet_top,exceptions,16
wdet_top,hold_slack_ns,0.139029
wdet_top,max_delays_ns,7.407
wdet_top,period_ns,7.407
wdet_top,power_mw,135.03
wdet_top,setup_slack_ns,0.354319
wdet_top,synth_cells,12396
wdet_top,timed_endpoints,19614
wdet_top,wire_length_um,2.82064e+06
wdet_top_eco,bench_cycles,6299
wdet_top_eco,bench_mpixels_per_s,532.54
wdet_top_eco,bench_workload_end_ns,102668
wdet_top_eco,bench_workload_start_ns,56041.4
wdet_top_eco,cell_area_um2,448630
wdet_top_eco,core_area_um2,839806
wdet_top_eco,die_area_um2,8.55949e+06
wdet_top_eco,eco_cells_added_removed,188
wdet_top_eco,excepted_endpoints,592
wdet_top_eco,exceptions,16
wdet_top_eco,hold_slack_ns,0.1362
wdet_top_eco,max_delays_ns,7.407
wdet_top_eco,period_ns,7.407
wdet_top_eco,power_mw,137.816
wdet_top_eco,setup_slack_ns,0.060626
wdet_top_eco,synth_cells,20538
wdet_top_eco,timed_endpoints,19614
wdet_top_eco,wire_length_um,2.82509e+06
