set here [file dirname [file normalize [info script]]]
foreach library [glob $here/lib/*.tcl] {
  source $library
}
source $::env(FLOW_SETUP)
source $here/../scripts/extraction.tcl

set reports $::env(FLOW_RESULTS)/reports
load_routed_stage route $corners $reports/eco_parasitics
set_routing_layers -signal $signal_layers -clock $clock_layers
set_routing_adjustments $routing_adjustments
report_stage_timing eco_before
report_stage_figures eco_before
report_electrical eco_before

lassign [routed_repair] rounds left
save_stage eco
report_stage_timing eco
report_stage_figures eco
append_figure eco rounds $rounds
append_figure eco electrical_violations $left
