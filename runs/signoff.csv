name,figure,value
wdet_tap,bench_cycles,6299
wdet_tap,bench_mpixels_per_s,532.54
wdet_tap,bench_workload_end_ns,100765
wdet_tap,bench_workload_start_ns,54137.8
wdet_tap,cell_area_um2,627879
wdet_tap,core_area_um2,1.84205e+06
wdet_tap,die_area_um2,1.87498e+06
wdet_tap,excepted_endpoints,0
wdet_tap,exceptions,5
wdet_tap,hold_slack_ns,0.126588
wdet_tap,period_ns,7.407
wdet_tap,power_mw,28.4551
wdet_tap,setup_slack_ns,0.502643
wdet_tap,synth_cells,30831
wdet_tap,timed_endpoints,22818
wdet_tap,wire_length_um,1.89648e+06
wdet_tap_eco,bench_cycles,6299
wdet_tap_eco,bench_mpixels_per_s,532.54
wdet_tap_eco,bench_workload_end_ns,100765
wdet_tap_eco,bench_workload_start_ns,54137.8
wdet_tap_eco,cell_area_um2,638783
wdet_tap_eco,core_area_um2,1.84205e+06
wdet_tap_eco,die_area_um2,1.87498e+06
wdet_tap_eco,eco_cells_added_removed,257
wdet_tap_eco,excepted_endpoints,0
wdet_tap_eco,exceptions,5
wdet_tap_eco,hold_slack_ns,0.144095
wdet_tap_eco,period_ns,7.407
wdet_tap_eco,power_mw,29.0096
wdet_tap_eco,setup_slack_ns,0.246211
wdet_tap_eco,synth_cells,37204
wdet_tap_eco,timed_endpoints,22818
wdet_tap_eco,wire_length_um,1.91291e+06
wdet_top,bench_cycles,6299
wdet_top,bench_mpixels_per_s,532.54
wdet_top,bench_workload_end_ns,100765
wdet_top,bench_workload_start_ns,54137.8
wdet_top,cell_area_um2,350646
wdet_top,core_area_um2,879988
wdet_top,die_area_um2,8.63883e+06
wdet_top,excepted_endpoints,596
wdet_top,exceptions,18
wdet_top,hold_slack_ns,0.092985
wdet_top,max_delays_ns,20.74
wdet_top,period_ns,7.407
wdet_top,power_mw,130.954
wdet_top,setup_slack_ns,0.143738
wdet_top,synth_cells,11120
wdet_top,timed_endpoints,16713
wdet_top,wire_length_um,2.83528e+06
wdet_top_eco,bench_cycles,6299
wdet_top_eco,bench_mpixels_per_s,532.54
wdet_top_eco,bench_workload_end_ns,100765
wdet_top_eco,bench_workload_start_ns,54137.8
wdet_top_eco,cell_area_um2,359580
wdet_top_eco,core_area_um2,879988
wdet_top_eco,die_area_um2,8.63883e+06
wdet_top_eco,eco_cells_added_removed,382
wdet_top_eco,excepted_endpoints,596
wdet_top_eco,exceptions,18
wdet_top_eco,hold_slack_ns,0.096803
wdet_top_eco,max_delays_ns,20.74
wdet_top_eco,period_ns,7.407
wdet_top_eco,power_mw,133.98
wdet_top_eco,setup_slack_ns,0.053292
wdet_top_eco,synth_cells,16695
wdet_top_eco,timed_endpoints,16713
wdet_top_eco,wire_length_um,2.94389e+06
