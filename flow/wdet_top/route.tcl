set here [file dirname [file normalize [info script]]]
foreach library [glob $here/../lib/*.tcl] {
  source $library
}
source $here/setup.tcl

# a diode beside each load of the input ports whose pins lie on a layer that
# crosses a memory: the wire over the memory is too long for a gate alone, and
# the rows beside the load are too full for the router's repair to find room
proc protect_port_inputs {layer diode} {
  set block [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $diode]
  set count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getNet] eq "NULL"} continue
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[[$box getTechLayer] getName] ne $layer} continue
    foreach iterm [[$bterm getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set name [string map {[ _ ] _ \\ {}} [$bterm getName]]_[string map {. _ [ _ ] _ \\ {}} [$load getName]]_diode
      set cell [odb::dbInst_create $block $diode_master $name]
      [$cell findITerm A] connect [$bterm getNet]
      set load_box [$load getBBox]
      $cell setLocation [$load_box xMax] [$load_box yMin]
      $cell setPlacementStatus PLACED
      incr count
    }
  }
  detailed_placement
  global_connect
  return $count
}

load_stage_corners cts $corners
set ::clock_tree_built 1
set_timing_modes $corners
set_routing_layers -signal $signal_layers -clock $clock_layers
set_routing_adjustments $routing_adjustments
puts "partition input diodes: [protect_block_inputs $partition_master $antenna_diode]"
puts "crossing pin diodes: [protect_port_inputs $crossing_pin_layer $antenna_diode]"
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
