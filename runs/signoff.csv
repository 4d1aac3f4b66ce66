name,figure,value
wdet_tap,bench_cycles,6299
wdet_tap,bench_mpixels_per_s,532.54
wdet_tap,bench_workload_end_ns,101135
wdet_tap,bench_workload_start_ns,54508.1
wdet_tap,cell_area_um2,653382
wdet_tap,core_area_um2,1.84205e+06
wdet_tap,die_area_um2,1.87498e+06
wdet_tap,excepted_endpoints,0
wdet_tap,exceptions,5
wdet_tap,hold_slack_ns,0.114645
wdet_tap,period_ns,7.407
wdet_tap,power_mw,29.7942
wdet_tap,setup_slack_ns,0.531482
wdet_tap,synth_cells,31803
wdet_tap,timed_endpoints,23164
wdet_tap,wire_length_um,1.93715e+06
wdet_tap_eco,bench_cycles,6299
wdet_tap_eco,bench_mpixels_per_s,532.54
wdet_tap_eco,bench_workload_end_ns,101135
wdet_tap_eco,bench_workload_start_ns,54508.1
wdet_tap_eco,cell_area_um2,668737
wdet_tap_eco,core_area_um2,1.84205e+06
wdet_tap_eco,die_area_um2,1.87498e+06
wdet_tap_eco,eco_cells_added_removed,857
wdet_tap_eco,excepted_endpoints,0
wdet_tap_eco,exceptions,5
wdet_tap_eco,hold_slack_ns,0.140904
wdet_tap_eco,period_ns,7.407
wdet_tap_eco,power_mw,30.4296
wdet_tap_eco,setup_slack_ns,0.369885
wdet_tap_eco,synth_cells,39111
wdet_tap_eco,timed_endpoints,23164
wdet_tap_eco,wire_length_um,1.96053e+06
wdet_top,bench_cycles,6299
wdet_top,bench_mpixels_per_s,532.54
wdet_top,bench_workload_end_ns,101135
wdet_top,bench_workload_start_ns,54508.1
wdet_top,cell_area_um2,415033
wdet_top,core_area_um2,839806
wdet_top,die_area_um2,8.55949e+06
wdet_top,excepted_endpoints,596
wdet_top,exceptions,18
wdet_top,hold_slack_ns,0.134675
wdet_top,max_delays_ns,20.74
wdet_top,period_ns,7.407
wdet_top,power_mw,137.783
wdet_top,setup_slack_ns,0.215464
wdet_top,synth_cells,11918
wdet_top,timed_endpoints,19149
wdet_top,wire_length_um,2.68411e+06
wdet_top_eco,bench_cycles,6299
wdet_top_eco,bench_mpixels_per_s,532.54
wdet_top_eco,bench_workload_end_ns,101135
wdet_top_eco,bench_workload_start_ns,54508.1
wdet_top_eco,cell_area_um2,424045
wdet_top_eco,core_area_um2,839806
wdet_top_eco,die_area_um2,8.55949e+06
wdet_top_eco,eco_cells_added_removed,178
wdet_top_eco,excepted_endpoints,596
wdet_top_eco,exceptions,18
wdet_top_eco,hold_slack_ns,0.136372
wdet_top_eco,max_delays_ns,20.74
wdet_top_eco,period_ns,7.407
wdet_top_eco,power_mw,140.839
wdet_top_eco,setup_slack_ns,0.108523
wdet_top_eco,synth_cells,19389
wdet_top_eco,timed_endpoints,19149
wdet_top_eco,wire_length_um,2.69035e+06
wdet_top_meco,bench_cycles,6299
wdet_top_meco,bench_mpixels_per_s,532.54
wdet_top_meco,bench_workload_end_ns,101135
wdet_top_meco,bench_workload_start_ns,54508.1
wdet_top_meco,cell_area_um2,424045
wdet_top_meco,core_area_um2,839806
wdet_top_meco,die_area_um2,8.55949e+06
wdet_top_meco,excepted_endpoints,596
wdet_top_meco,exceptions,18
wdet_top_meco,hold_slack_ns,0.135819
wdet_top_meco,max_delays_ns,20.74
wdet_top_meco,meco_cells_changed,0
wdet_top_meco,meco_nets_rerouted,15
wdet_top_meco,period_ns,7.407
wdet_top_meco,power_mw,140.841
wdet_top_meco,setup_slack_ns,0.108461
wdet_top_meco,synth_cells,12071
wdet_top_meco,timed_endpoints,19152
wdet_top_meco,wire_length_um,2.69415e+06
