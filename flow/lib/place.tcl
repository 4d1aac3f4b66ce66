proc place_level {density chains band_height scan_buffer {chain_shape serpentine}} {
  global_placement -timing_driven -density $density

  # synthesis leaves one tie cell of each kind, whose nets span the level; a
  # tie cell beside each load keeps constants out of the routing (at the top,
  # 60 to 77 such nets crossed the strip beside its memories)
  repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
  repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI
  save_stage global_place
  estimate_parasitics -placement
  report_stage_timing global_place

  set released [release_spare_flops]
  foreach chain [stitch_scan_chains $chains $band_height $scan_buffer $chain_shape] {
    puts "scan chain: [join $chain { }]"
  }
  hold_spare_flops $released
  global_connect
  check_constraint_coverage
  save_stage scan_stitch

  # the enable is held by case analysis in the functional mode, yet it needs its buffer tree
  estimate_parasitics -placement
  repair_design -case_ports
  save_stage repair_design

  estimate_parasitics -placement
  repair_timing -setup
  save_stage repair_timing

  detailed_placement

  # legalizing moves cells off the places that repair chose, so repair once more on the legal placement
  estimate_parasitics -placement
  repair_timing -setup
  detailed_placement
  check_placement
  global_connect
  check_supplies 0
  estimate_parasitics -placement
  report_stage_timing detailed_place
  save_stage place
}

proc report_shift_mode {sdc} {
  set_mode shift
  set_timing_context $sdc
  estimate_parasitics -placement
  report_stage_timing place_shift
}
