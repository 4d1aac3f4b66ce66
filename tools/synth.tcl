set top $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT_DIR)

set_thread_count $::env(SYNTH_THREADS)

foreach library $::env(SYNTH_LIBERTY) {
  read_liberty $library
}
set_dont_use -quiet $::env(DONT_USE_CELLS)
foreach lef $::env(SYNTH_LEF) {
  read_lef $lef
}

# registers keep their names and stored polarity, so that the equivalence check and the scan swap find every one
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set rtl_options [list -top $top]
foreach module $::env(SYNTH_BLACKBOX) {
  lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$::env(SYNTH_RTL)

set sdc_options {}
foreach dir $::env(SYNTH_SDC_DIRS) {
  lappend sdc_options -read_dir $dir
}
read_sdc {*}$sdc_options $::env(SYNTH_SDC)

synthesize -stages $out_dir/stages

report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_design_area > $out_dir/area.rpt
report_memories > $out_dir/memories.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
write_netlist $out_dir/$top.v
