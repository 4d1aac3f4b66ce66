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

# valid, line start, clock, reset and events between the two fifo memories, clear of the pixel pins
set south_group {test_valid test_line_start ref_valid ref_line_start evt_ready evt_valid}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend south_group "evt_data\[$bit\]"
}
lappend south_group pix_clk pix_rst_n
for {set bit 32} {$bit < 64} {incr bit} {
  lappend south_group "evt_data\[$bit\]"
}
set gap_centre [expr {([lindex $fifo_spans 0 1] + [lindex $fifo_spans 1 0]) / 2}]
set x [expr {$gap_centre - ([llength $south_group] + 8) * $south_group_pitch / 2}]
foreach pin $south_group {
  while {[llength [lmap taken $pixel_x {if {abs($taken - $x) >= $south_group_pitch} continue; set taken}]]} {
    set x [expr {$x + $south_group_pitch}]
  }
  place_pin -pin_name $pin -layer $south_group_pin_layer -location [list $x $die_y0] -force_to_die_boundary
  set x [expr {$x + $south_group_pitch}]
}

# bus and scan on the west edge beside the strip
set west_names [lsort -unique [lmap port [get_ports $west_pins] {get_name $port}]]
set_io_pin_constraint -pin_names $west_names -region left:$core_y0-[expr {$core_y0 + $strip_height}]
place_pins -hor_layers $west_pin_layers -ver_layers $pixel_pin_layer -min_distance 2 -min_distance_in_tracks

write_pin_placement $::env(FLOW_RESULTS)/wdet_top.pins.tcl
