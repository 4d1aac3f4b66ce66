# every port from the pin file, which scripts/pin_file.tcl writes from the placement by query
set pin_file $::env(FLOW_PIN_FILE)
set in [open $pin_file]
set pin_lines [split [read $in] \n]
close $in

# the bus and scan pins keep their region on the west edge beside the strip, which the database holds for later stages
set west_names [lsort -unique [lmap port [get_ports $west_pins] {get_name $port}]]
set_io_pin_constraint -pin_names $west_names -region left:$core_y0-[expr {$core_y0 + $strip_height}]

set die [$block getDieArea]
set pin_file_columns name,edge,layer,x_um,y_um,width_um,height_um,status
set listed {}
set faults {}
foreach line $pin_lines {
  if {$line eq "" || [string index $line 0] eq "#" || $line eq $pin_file_columns} continue
  set fields [split $line ,]
  lassign $fields name edge layer x y width height status
  if {[llength $fields] != 8 || $status ni {fixed placed}
      || ![string is double -strict $x] || ![string is double -strict $y]
      || ![string is double -strict $width] || ![string is double -strict $height]} {
    error "$pin_file: unreadable line: $line"
  }
  if {[dict exists $listed $name]} {
    lappend faults "$name is listed twice"
    continue
  }
  dict set listed $name 1
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    lappend faults "$name is no port of $design"
    continue
  }

  set options {}
  if {$status eq "placed"} {
    lappend options -placed_status
  }
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] {*}$options

  # the shape must come back exactly as listed: a value off the database grid, or a pin that the placer moved, is a fault
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set want [list [expr {($x - $width / 2) * $units}] [expr {($y - $height / 2) * $units}] \
    [expr {($x + $width / 2) * $units}] [expr {($y + $height / 2) * $units}]]
  set got [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set got_layer [[$box getTechLayer] getName]
  set got_status [expr {[$bpin getPlacementStatus] eq "PLACED" ? "placed" : "fixed"}]
  set moved [lmap a $want b $got {expr {abs($a - $b) > 0.001}}]
  if {1 in $moved || $got_layer ne $layer || $got_status ne $status} {
    set want [lmap value $want {format %.1f $value}]
    lappend faults "$name was placed at {$got} on $got_layer, $got_status, not at {$want} on $layer, $status"
  }

  set inside [expr {[$box xMin] >= [$die xMin] && [$box xMax] <= [$die xMax] && [$box yMin] >= [$die yMin] && [$box yMax] <= [$die yMax]}]
  set on_edge [dict create \
    south [expr {[$box yMin] == [$die yMin]}] north [expr {[$box yMax] == [$die yMax]}] \
    west [expr {[$box xMin] == [$die xMin]}] east [expr {[$box xMax] == [$die xMax]}]]
  if {!$inside || ![dict exists $on_edge $edge] || ![dict get $on_edge $edge]} {
    lappend faults "$name does not lie on the $edge edge of the die"
  }
}

foreach bterm [$block getBTerms] {
  if {![dict exists $listed [$bterm getName]]} {
    lappend faults "port [$bterm getName] is missing from the pin file"
  }
}
fail_on_faults "pin file $pin_file" $faults
