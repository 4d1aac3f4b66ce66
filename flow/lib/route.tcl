proc set_routing_adjustments {adjustments} {
  dict for {layer share} $adjustments {
    set_global_routing_layer_adjustment $layer $share
  }
}

# a diode beside each input pin of the blocks, whose abstract does not show the wire behind the pin
proc protect_block_inputs {master diode} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $diode]
  set height [$diode_master getHeight]
  set count 0
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] ne $master} continue
    set box [$instance getBBox]
    foreach iterm [$instance getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set pin [$iterm getBBox]
      set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
      set y [expr {[$pin yMin] <= [$box yMin] ? [$box yMin] - 2 * $height : [$box yMax] + $height}]
      set name [string map {. _ [ _ ] _ \\ {}} [$instance getName]_[[$iterm getMTerm] getName]]_diode
      set cell [odb::dbInst_create $block $diode_master $name]
      [$cell findITerm A] connect [$iterm getNet]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      incr count
    }
  }
  detailed_placement
  global_connect
  return $count
}

# repairs on global routes keep the routes of untouched nets
proc repair_on_global_routes {electrical_margin hold_margin} {
  global_route -start_incremental
  estimate_parasitics -global_routing
  repair_design -cap_margin $electrical_margin -slew_margin $electrical_margin
  repair_timing -setup
  repair_timing -hold -hold_margin $hold_margin
  restore_padded_orientation
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

proc route_antennas {diode margin} {
  set count [check_antennas]
  if {$count} {
    repair_antennas $diode -ratio_margin $margin
    detailed_placement
    global_connect
    set count [check_antennas]
  }
  return $count
}

# gcell edges over the adjusted capacity of global routing, and the tracks by which they exceed it
proc congestion_figures {file} {
  set in [open $file]
  set edges 0
  set tracks 0
  foreach {match excess} [regexp -all -inline {congestion:(\d+)} [read $in]] {
    incr edges
    incr tracks $excess
  }
  close $in
  list $edges $tracks
}

proc count_violations {file} {
  if {![file exists $file]} {
    return 0
  }
  set in [open $file]
  set count [regexp -all -line {^\s*violation type} [read $in]]
  close $in
  return $count
}
