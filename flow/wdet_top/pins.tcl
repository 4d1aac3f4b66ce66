set die [$block getDieArea]
set die_y0 [expr {double([$die yMin]) / $units}]

set fifo_spans [lmap instance [$block getInsts] {
  if {[[$instance getMaster] getName] ne $memory_master} continue
  list [expr {double([[$instance getBBox] xMin]) / $units}] [expr {double([[$instance getBBox] xMax]) / $units}]
}]
set fifo_spans [lsort -real -index 0 $fifo_spans]

# pixel pins alternate test and reference in bus-bit order, west to east, so that each tap's bits span the edge
set pixel_pins {}
for {set bit 0} {$bit < 80} {incr bit} {
  lappend pixel_pins "test_pix\[$bit\]" "ref_pix\[$bit\]"
}
set pixel_x0 [expr {$core_x0 + $channel_width}]
set pixel_step [expr {($core_x1 - $channel_width - $pixel_x0) / ([llength $pixel_pins] - 1)}]
set pixel_x {}
set index 0
foreach pin $pixel_pins {
  set x [expr {$pixel_x0 + $index * $pixel_step}]
  set layer $pixel_pin_layer
  foreach span $fifo_spans {
    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
      set layer $crossing_pin_layer
    }
  }
  place_pin -pin_name $pin -layer $layer -location [list $x $die_y0] -force_to_die_boundary
  lappend pixel_x $x
  incr index
}

# each half of the event data beside its fifo memory, so that the read data stay at their end of the strip;
# valids, line starts, the event handshake, clock and reset at the middle
proc place_pin_group {pins x_start pitch layer y taken} {
  set x $x_start
  foreach pin $pins {
    while {[llength [lmap other $taken {if {abs($other - $x) >= $pitch} continue; set other}]]} {
      set x [expr {$x + $pitch}]
    }
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}
proc event_pins {range} {
  set pins {}
  for {set bit [lindex $range 0]} {$bit <= [lindex $range 1]} {incr bit} {
    lappend pins "evt_data\[$bit\]"
  }
  return $pins
}
set event_low [event_pins [dict get $event_pin_bits low]]
set event_high [event_pins [dict get $event_pin_bits high]]
set low_x [expr {[lindex $fifo_spans 0 1] + $fifo_halo}]
place_pin_group $event_low $low_x $south_group_pitch $south_group_pin_layer $die_y0 $pixel_x
set high_x [expr {[lindex $fifo_spans 1 0] - $fifo_halo - ([llength $event_high] + 8) * $south_group_pitch}]
place_pin_group $event_high $high_x $south_group_pitch $south_group_pin_layer $die_y0 $pixel_x
set middle_x [expr {($core_x0 + $core_x1) / 2 - ([llength $middle_pins] + 4) * $south_group_pitch / 2}]
place_pin_group $middle_pins $middle_x $south_group_pitch $south_group_pin_layer $die_y0 $pixel_x

# bus and scan on the west edge beside the strip
set west_names [lsort -unique [lmap port [get_ports $west_pins] {get_name $port}]]
set_io_pin_constraint -pin_names $west_names -region left:$core_y0-[expr {$core_y0 + $strip_height}]
place_pins -hor_layers $west_pin_layers -ver_layers $pixel_pin_layer -min_distance 2 -min_distance_in_tracks

write_pin_placement $::env(FLOW_RESULTS)/wdet_top.pins.tcl
