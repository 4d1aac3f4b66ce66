set here [file dirname [file normalize [info script]]]
foreach library [glob $here/../lib/*.tcl] {
  source $library
}
source $here/setup.tcl

load_stage_corners route $corners
set ::clock_tree_built 1
set_timing_modes $corners
set_routing_layers -signal $signal_layers -clock $clock_layers
set_routing_adjustments $routing_adjustments
set reports $::env(FLOW_RESULTS)/reports

# detailed routing leaves a few hold misses that the global routes did not show;
# they are repaired on the extracted wires with every placed cell locked, so
# only new and resized cells move and only their nets are routed again
extract_for_timing
set locked {}
foreach instance [[ord::get_db_block] getInsts] {
  if {[$instance getPlacementStatus] eq "PLACED"} {
    $instance setPlacementStatus LOCKED
    lappend locked $instance
  }
}

global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
foreach instance $locked {
  $instance setPlacementStatus PLACED
}
global_route -end_incremental
detailed_route -output_drc $reports/eco.drc.rpt -verbose 1
global_connect

extract_for_timing
report_stage_timing eco
report_stage_figures eco
append_figure eco router_violations [count_violations $reports/eco.drc.rpt]
save_stage eco
