proc box_of {object} {
  set box [$object getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc boxes_overlap {first second} {
  lassign $first ax0 ay0 ax1 ay1
  lassign $second bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc macro_placement_faults {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set faults {}
  set macros [lmap instance [$block getInsts] {
    if {![[$instance getMaster] isBlock]} continue
    set instance
  }]
  foreach macro $macros {
    set name [$macro getName]
    lassign [box_of $macro] x0 y0 x1 y1
    lassign $core_box cx0 cy0 cx1 cy1
    if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
      lappend faults "$name lies outside the core"
    }
    if {$x0 % $grid || $y0 % $grid} {
      lappend faults "$name is off the manufacturing grid"
    }
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$macro getPlacementStatus], not fixed"
    }
  }
  foreach first $macros {
    foreach second $macros {
      if {[$first getId] < [$second getId] && [boxes_overlap [box_of $first] [box_of $second]]} {
        lappend faults "[$first getName] overlaps [$second getName]"
      }
    }
  }
  return $faults
}

proc supply_pin_faults {} {
  set faults {}
  foreach instance [[ord::get_db_block] getInsts] {
    foreach iterm [$instance getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend faults "[$instance getName]/[[$iterm getMTerm] getName] has no supply net"
      }
    }
  }
  return $faults
}

proc fail_on_faults {what faults} {
  foreach fault [lrange $faults 0 19] {
    puts "$what: $fault"
  }
  if {[llength $faults]} {
    error "$what: [llength $faults] faults"
  }
  puts "$what: clean"
}

proc check_supplies {floorplanning} {
  fail_on_faults "supply pins" [supply_pin_faults]
  foreach net {VDD VSS} {
    if {$floorplanning} {
      check_power_grid -net $net -floorplanning
    } else {
      check_power_grid -net $net
    }
  }
}

# cells whose outputs all stay open end paths that no check times; only spare gates may
proc open_cells {} {
  set open {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] isBlock]} continue
    set outputs [lmap iterm [$instance getITerms] {
      if {![$iterm isOutputSignal]} continue
      set iterm
    }]
    if {![llength $outputs]} continue
    if {[llength [lmap iterm $outputs {if {[$iterm getNet] eq "NULL"} continue; set iterm}]] == 0} {
      lappend open $instance
    }
  }
  return $open
}

proc check_constraint_coverage {} {
  with_output_to_variable messages {check_setup -unconstrained_endpoints -no_clock -generated_clocks -loops -verbose}
  puts -nonewline $messages
  if {[string trim $messages] ne ""} {
    error "constraint coverage: check_setup reports gaps"
  }
  set spares 0
  set faults {}
  foreach instance [open_cells] {
    if {[is_spare $instance]} {
      incr spares
    } else {
      lappend faults "[$instance getName] drives nothing and is no spare"
    }
  }
  fail_on_faults "constraint coverage" $faults
  puts "constraint coverage: $spares spare gates with open outputs"
}
