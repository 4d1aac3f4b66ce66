set floorplan_script [file normalize [file dirname [info script]]/../flow/wdet_top/floorplan.tcl]

# pixel pins alternate test and reference in bus-bit order, west to east, so that each tap's bits span the edge
proc place_pixel_pins {} {
  global block units memory_master core_x0 core_x1 channel_width pixel_pin_layer crossing_pin_layer
  global die_y0 fifo_spans pixel_x

  set die [$block getDieArea]
  set die_y0 [expr {double([$die yMin]) / $units}]

  set fifo_spans [lmap instance [$block getInsts] {
    if {[[$instance getMaster] getName] ne $memory_master} continue
    list [expr {double([[$instance getBBox] xMin]) / $units}] [expr {double([[$instance getBBox] xMax]) / $units}]
  }]
  set fifo_spans [lsort -real -index 0 $fifo_spans]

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
}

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

# each half of the event data beside its fifo memory, so that the read data stay at their end of the strip;
# valids, line starts, the event handshake, clock and reset at the middle
proc place_south_groups {} {
  global core_x0 core_x1 die_y0 fifo_spans pixel_x fifo_halo event_pin_bits middle_pins
  global south_group_pitch south_group_pin_layer

  set event_low [event_pins [dict get $event_pin_bits low]]
  set event_high [event_pins [dict get $event_pin_bits high]]
  set low_x [expr {[lindex $fifo_spans 0 1] + $fifo_halo}]
  place_pin_group $event_low $low_x $south_group_pitch $south_group_pin_layer $die_y0 $pixel_x
  set high_x [expr {[lindex $fifo_spans 1 0] - $fifo_halo - ([llength $event_high] + 8) * $south_group_pitch}]
  place_pin_group $event_high $high_x $south_group_pitch $south_group_pin_layer $die_y0 $pixel_x
  set middle_x [expr {($core_x0 + $core_x1) / 2 - ([llength $middle_pins] + 4) * $south_group_pitch / 2}]
  place_pin_group $middle_pins $middle_x $south_group_pitch $south_group_pin_layer $die_y0 $pixel_x
}

# bus and scan on the west edge beside the strip
proc place_west_pins {} {
  global west_pins west_pin_layers pixel_pin_layer core_y0 strip_height

  set west_names [lsort -unique [lmap port [get_ports $west_pins] {get_name $port}]]
  set_io_pin_constraint -pin_names $west_names -region left:$core_y0-[expr {$core_y0 + $strip_height}]
  place_pins -hor_layers $west_pin_layers -ver_layers $pixel_pin_layer -min_distance 2 -min_distance_in_tracks
}

proc pin_edge {box die} {
  if {[$box yMin] == [$die yMin]} {
    return south
  }
  if {[$box xMin] == [$die xMin]} {
    return west
  }
  if {[$box yMax] == [$die yMax]} {
    return north
  }
  if {[$box xMax] == [$die xMax]} {
    return east
  }
  return ""
}

proc write_pin_file {file} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set digits [expr {int(round(log10($units)))}]
  set die [$block getDieArea]
  set rows {}
  set faults {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    set boxes [concat {*}[lmap bpin $bpins {$bpin getBoxes}]]
    if {[llength $bpins] != 1 || [llength $boxes] != 1} {
      lappend faults "$name has [llength $boxes] shapes, not one"
      continue
    }
    set bpin [lindex $bpins 0]
    set box [lindex $boxes 0]
    set edge [pin_edge $box $die]
    if {$edge eq ""} {
      lappend faults "$name lies on no edge of the die"
      continue
    }

    # the centre must fall on the database grid, or the file could not give the shape back exactly
    set x_sum [expr {[$box xMin] + [$box xMax]}]
    set y_sum [expr {[$box yMin] + [$box yMax]}]
    if {$x_sum % 2 || $y_sum % 2} {
      lappend faults "the centre of $name is off the database grid"
      continue
    }
    set values [lmap value [list [expr {$x_sum / 2}] [expr {$y_sum / 2}] [$box getDX] [$box getDY]] {
      format %.${digits}f [expr {double($value) / $units}]
    }]
    set status [expr {[$bpin getPlacementStatus] eq "PLACED" ? "placed" : "fixed"}]
    set along [expr {$edge in {south north} ? $x_sum : $y_sum}]
    lappend rows [list [lsearch {south west north east} $edge] $along \
      [join [list $name $edge [[$box getTechLayer] getName] {*}$values $status] ,]]
  }
  fail_on_faults "pin file" $faults

  # south edge west to east, then the west edge south to north
  set rows [lsort -integer -index 1 $rows]
  set rows [lsort -integer -index 0 $rows]

  set out [open $file w]
  puts $out "# generated by scripts/pin_file.tcl from the floorplan of wdet_top, and regenerated with make update-pin-file"
  puts $out "name,edge,layer,x_um,y_um,width_um,height_um,status"
  foreach row $rows {
    puts $out [lindex $row 2]
  }
  close $out
  puts "pin file: [llength $rows] pins written to $file"
}

# the floorplan script runs as in the flow up to its pin script; there the pins are placed
# by query instead of from the pin file, the file is written and the session ends
rename source source_script
proc source {args} {
  if {[file tail [lindex $args end]] ne "pins.tcl"} {
    return [uplevel 1 [list source_script {*}$args]]
  }
  place_pixel_pins
  place_south_groups
  place_west_pins
  if {[info exists ::env(PIN_FILE_EDIT)] && $::env(PIN_FILE_EDIT) ne ""} {
    source_script $::env(PIN_FILE_EDIT)
  }
  write_pin_file $::env(PIN_FILE)
  exit
}

source_script $floorplan_script
error "pin file: $floorplan_script never sourced its pin script"
