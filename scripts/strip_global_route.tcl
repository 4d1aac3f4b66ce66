set here [file dirname [file normalize [info script]]]
foreach library [glob $here/../flow/lib/*.tcl] {
  source $library
}
source $here/../flow/wdet_top/setup.tcl

load_stage_corners cts $corners
set ::clock_tree_built 1
set_timing_modes $corners
set_routing_layers -signal $signal_layers -clock $clock_layers
set_routing_adjustments $routing_adjustments
puts "partition input diodes: [protect_block_inputs $partition_master $antenna_diode]"
check_placement

# overflow is the measurement here, so the route is kept whatever it leaves
set out $::env(STRIP_OUT)
file mkdir $out
global_route -allow_congestion -verbose \
  -congestion_report_file $out/global_route.congestion.rpt \
  -guide_file $out/global_route.guide
estimate_parasitics -global_routing
report_stage_figures strip_global_route
append_figure strip_global_route congestion [congestion_figures $out/global_route.congestion.rpt]
write_db $out/global_route.odb
write_def $out/global_route.def
