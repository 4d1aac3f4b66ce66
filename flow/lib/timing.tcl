# from the clock tree on, every stage times both corners in both modes
proc load_stage_corners {stage corners} {
  define_corners {*}$corners
  read_db $::env(FLOW_RESULTS)/$stage.odb
  foreach corner $corners {
    foreach library $::env(FLOW_LIBERTY_[string toupper $corner]) {
      read_liberty -corner $corner $library
    }
  }
  pad_cells
}

proc set_timing_modes {corners} {
  set_mode func
  set_timing_context $::env(FLOW_SDC_FUNC)
  set_mode shift
  read_constraints $::env(FLOW_SDC_SHIFT)
  foreach corner $corners {
    define_shift_scene $corner
  }
  set_mode func
}

# a shift scene reads parasitics by name, and a new name replaces them
proc define_shift_scene {corner {parasitics ""}} {
  set options [list -mode shift -liberty $::env(FLOW_LIBERTY_[string toupper $corner])]
  if {$parasitics ne ""} {
    lappend options -spef $parasitics
  }
  define_scene shift_$corner {*}$options
}

# port budgets count from the registers' mean arrival once the tree stands, so both modes read their constraints again
proc read_constraints_after_tree {} {
  set ::clock_tree_built 1
  set_mode shift
  read_constraints $::env(FLOW_SDC_SHIFT)
  set_mode func
  read_constraints $::env(FLOW_SDC_FUNC)
}

proc extract_for_timing {} {
  extract_parasitics -for_timing -ext_model_file $::env(FLOW_PLATFORM)/rcx_patterns.rules
}

proc report_stage_figures {stage} {
  set file $::env(FLOW_RESULTS)/reports/$stage.figures.rpt
  file mkdir [file dirname $file]
  set out [open $file w]
  foreach name [lsort -unique [lmap scene [sta::scenes] {$scene name}]] {
    puts $out [format "%-12s setup_wns %8.3f setup_tns %10.3f hold_wns %8.3f hold_tns %10.3f" $name \
      [worst_slack -max -scene $name] [total_negative_slack -max -scene $name] \
      [worst_slack -min -scene $name] [total_negative_slack -min -scene $name]]
  }
  with_output_to_variable area {report_design_area}
  puts $out [string trim $area]
  set cells 0
  foreach instance [[ord::get_db_block] getInsts] {
    if {![[$instance getMaster] isFiller]} {
      incr cells
    }
  }
  puts $out "instances $cells"
  close $out
  set in [open $file]
  puts -nonewline "$stage: [read $in]"
  close $in
}

proc append_figure {stage name value} {
  set out [open $::env(FLOW_RESULTS)/reports/$stage.figures.rpt a]
  puts $out "$name $value"
  close $out
  puts "$stage: $name $value"
}
