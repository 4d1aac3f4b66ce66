set here [file dirname [file normalize [info script]]]
foreach library [glob $here/../lib/*.tcl] {
  source $library
}
source $here/setup.tcl
source $here/../../scripts/extraction.tcl

load_stage_corners eco $corners
set ::clock_tree_built 1
set_timing_modes $corners

filler_placement $fill_cells
global_connect
check_placement
check_supplies 0
write_final_views $design $fill_cells

# the final report times the sign-off's corners (maximum RC slow, minimum RC
# fast) in func mode; shift mode keeps the nominal extraction. The port
# budgets count from the registers' mean clock arrival, so the constraints are
# read again once the wires are annotated.
extract_for_timing
annotate_corners $::env(FLOW_TECH_LEF) $::env(FLOW_PLATFORM)/rcx_patterns.rules $corners $::env(FLOW_RESULTS)/reports/final_parasitics
read_constraints_after_tree
report_stage_timing final
report_stage_figures final
append_figure final fill_cells [fill_cell_count]
