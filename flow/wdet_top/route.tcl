set here [file dirname [file normalize [info script]]]
foreach library [glob $here/../lib/*.tcl] {
  source $library
}
source $here/setup.tcl

load_stage_corners cts $corners
set ::clock_tree_built 1
set_timing_modes $corners
set_routing_layers -signal $signal_layers -clock $clock_layers
set_routing_adjustments $routing_adjustments
puts "partition input diodes: [protect_block_inputs $partition_master $antenna_diode]"
check_placement

set reports $::env(FLOW_RESULTS)/reports
global_route -congestion_report_file $reports/global_route.congestion.rpt
estimate_parasitics -global_routing
report_stage_figures global_route
append_figure global_route congestion [congestion_figures $reports/global_route.congestion.rpt]
save_stage global_route

repair_on_global_routes $electrical_margin $hold_margin
report_stage_timing global_route_repair
report_stage_figures global_route_repair
save_stage global_route_repair

set antennas [route_antennas $antenna_diode $antenna_margin]
save_stage antenna

detailed_route -output_drc $reports/route.drc.rpt -verbose 1
global_connect
save_stage route

extract_for_timing
report_stage_timing route
report_stage_figures route
append_figure route antenna_violations_global_route $antennas
append_figure route antenna_violations [check_antennas -report_file $reports/route.antenna.rpt]
append_figure route router_violations [count_violations $reports/route.drc.rpt]
