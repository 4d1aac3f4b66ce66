set here [file dirname [file normalize [info script]]]
foreach library [glob $here/lib/*.tcl] {
  source $library
}
source $::env(FLOW_SETUP)
source $here/../scripts/extraction.tcl

load_stage_corners eco $corners
set ::clock_tree_built 1
set_timing_modes $corners

filler_placement $fill_cells
global_connect
check_placement
check_supplies 0
write_final_views $design $fill_cells

# port budgets count from the registers' mean clock arrival, so the
# constraints are read again once the wires are annotated
annotate_scenes $corners $::env(FLOW_RESULTS)/reports/final_parasitics
read_constraints_after_tree
report_stage_timing final
report_stage_figures final
append_figure final fill_cells [fill_cell_count]
