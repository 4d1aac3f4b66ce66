# one spare group, as kind {master count}; none of the masters is banned by the kit update
set spare_group {
  flop  {sg13g2_sdfrbp_2 2}
  delay {sg13g2_dlygate4sd3_1 2}
  inv   {sg13g2_inv_1 2}
  buf   {sg13g2_buf_4 1}
  nand2 {sg13g2_nand2_1 2}
  nor2  {sg13g2_nor2_1 2}
  aoi21 {sg13g2_a21oi_1 1}
  oai21 {sg13g2_o21ai_1 1}
  mux2  {sg13g2_mux2_1 1}
  xor2  {sg13g2_xor2_1 1}
}
set spare_pattern spare_*

proc is_spare {instance} {
  string match $::spare_pattern [$instance getName]
}

proc spare_instances {} {
  lmap instance [[ord::get_db_block] getInsts] {
    if {![is_spare $instance]} continue
    set instance
  }
}

# the flops' reset and each gate input, as {instance pin}, in the order that they take tie cells
proc spare_tie_loads {cells} {
  set loads {}
  foreach cell $cells {
    if {[is_scan_flop $cell]} {
      lappend loads [list $cell RESET_B]
    }
  }
  foreach cell $cells {
    if {[is_scan_flop $cell]} {
      lappend loads [list $cell D]
      continue
    }
    foreach mterm [[$cell getMaster] getMTerms] {
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
      lappend loads [list $cell [$mterm getName]]
    }
  }
  return $loads
}

# The group's cells in two rows of about equal width, flops in the lower one,
# as {name master row}. Each tie cell drives at most the fanout limit: the
# flops' reset and data pins and the first gate inputs are tied high, the rest low.
proc spare_group_layout {index max_fanout} {
  set db [ord::get_db]
  set cells {}
  dict for {kind plan} $::spare_group {
    lassign $plan master count
    for {set number 0} {$number < $count} {incr number} {
      lappend cells [list spare_${index}_${kind}_$number $master]
    }
  }
  set inputs 0
  foreach cell $cells {
    set master [$db findMaster [lindex $cell 1]]
    if {[$master findMTerm SCD] ne "NULL"} {
      incr inputs 2
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        incr inputs
      }
    }
  }
  set ties [expr {($inputs + $max_fanout - 1) / $max_fanout}]
  lappend cells [list spare_${index}_tiehi_0 sg13g2_tiehi]
  for {set number 0} {$number < $ties - 1} {incr number} {
    lappend cells [list spare_${index}_tielo_$number sg13g2_tielo]
  }

  set total 0
  foreach cell $cells {
    set total [expr {$total + [[$db findMaster [lindex $cell 1]] getWidth]}]
  }
  set placed {}
  set width 0
  foreach cell $cells {
    set row [expr {$width >= $total / 2 ? 1 : 0}]
    if {[string match *_flop_* [lindex $cell 0]]} {
      set row 0
    }
    lappend placed [concat $cell $row]
    set width [expr {$width + [[$db findMaster [lindex $cell 1]] getWidth]}]
  }
  return $placed
}

# free spans of each row in dbu, as a dict from the row's y to {x0 x1 origin orientation}, less
# blockages, fixed cells and their halos
proc free_row_spans {} {
  set block [ord::get_db_block]
  set obstacles {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach instance [$block getInsts] {
    if {[$instance getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    lassign [box_of $instance] x0 y0 x1 y1
    set halo [$instance getHalo]
    if {$halo ne "NULL"} {
      set x0 [expr {$x0 - [$halo xMin]}]
      set y0 [expr {$y0 - [$halo yMin]}]
      set x1 [expr {$x1 + [$halo xMax]}]
      set y1 [expr {$y1 + [$halo yMax]}]
    }
    lappend obstacles [list $x0 $y0 $x1 $y1]
  }
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set free [list [list [$box xMin] [$box xMax]]]
    foreach obstacle $obstacles {
      lassign $obstacle ox0 oy0 ox1 oy1
      if {$oy0 >= $y1 || $oy1 <= $y0} continue
      set cut {}
      foreach span $free {
        lassign $span x0 x1
        if {$ox1 <= $x0 || $ox0 >= $x1} {
          lappend cut $span
          continue
        }
        if {$ox0 > $x0} {
          lappend cut [list $x0 $ox0]
        }
        if {$ox1 < $x1} {
          lappend cut [list $ox1 $x1]
        }
      }
      set free $cut
    }
    foreach span $free {
      dict lappend spans $y0 [list {*}$span [lindex [$row getOrigin] 0] [$row getOrient]]
    }
  }
  return $spans
}

# the legal place nearest to the point for a block of two rows, as {x y lower_orientation upper_orientation}
proc spare_group_place {spans x y width row_height site_width reach} {
  set best {}
  set best_distance inf
  dict for {row_y lower_spans} $spans {
    if {abs($row_y + $row_height - $y) > $reach} continue
    if {![dict exists $spans [expr {$row_y + $row_height}]]} continue
    foreach lower $lower_spans {
      foreach upper [dict get $spans [expr {$row_y + $row_height}]] {
        lassign $lower lower_x0 lower_x1 origin lower_orientation
        lassign $upper upper_x0 upper_x1 - upper_orientation
        set first [expr {$origin + int(ceil(double(max($lower_x0, $upper_x0) - $origin) / $site_width)) * $site_width}]
        set last [expr {$origin + int(floor(double(min($lower_x1, $upper_x1) - $width - $origin) / $site_width)) * $site_width}]
        if {$last < $first} continue
        set left [expr {$origin + round(double($x - $width / 2 - $origin) / $site_width) * $site_width}]
        set left [expr {min(max($left, $first), $last)}]
        set distance [expr {hypot($left + $width / 2.0 - $x, $row_y + $row_height - $y)}]
        if {$distance < $best_distance} {
          set best [list $left $row_y $lower_orientation $upper_orientation]
          set best_distance $distance
        }
      }
    }
  }
  if {$best_distance > $reach} {
    return {}
  }
  return $best
}

# A group is placed, fixed and dont_touch with its tie nets, before the logic is
# placed. Its flops take the domain's clock, the scan enable and their ties here,
# and the scan stitching and the clock tree connect the rest.
proc build_spare_group {index x y clock enable max_fanout {required 1}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set units [$block getDbUnitsPerMicron]
  set site [[lindex [$db getLibs] 0] findSite CoreSite]
  set row_height [$site getHeight]
  set layout [spare_group_layout $index $max_fanout]
  set widths {0 0}
  foreach cell $layout {
    lassign $cell name master row
    lset widths $row [expr {[lindex $widths $row] + [[$db findMaster $master] getWidth]}]
  }
  set width [tcl::mathfunc::max {*}$widths]
  set place [spare_group_place [free_row_spans] [expr {round($x * $units)}] [expr {round($y * $units)}] \
    $width $row_height [$site getWidth] [expr {$::spare_reach * $units}]]
  if {$place eq ""} {
    if {!$required} {
      return {}
    }
    error "spares: no room for group $index near ($x, $y)"
  }
  lassign $place left bottom lower upper

  set cells {}
  set offsets {0 0}
  foreach cell $layout {
    lassign $cell name master row
    set instance [odb::dbInst_create $block [$db findMaster $master] $name]
    $instance setOrient [lindex [list $lower $upper] $row]
    $instance setLocation [expr {$left + [lindex $offsets $row]}] [expr {$bottom + $row * $row_height}]
    $instance setPlacementStatus FIRM
    lset offsets $row [expr {[lindex $offsets $row] + [[$instance getMaster] getWidth]}]
    lappend cells $instance
  }

  set ties [lmap instance $cells {
    if {![string match *_tie* [$instance getName]]} continue
    set instance
  }]
  set gates [lmap instance $cells {
    if {$instance in $ties} continue
    set instance
  }]
  set tie_nets {}
  foreach tie $ties {
    set net [odb::dbNet_create $block [$tie getName]_net]
    [lindex [lmap iterm [$tie getITerms] {if {![$iterm isOutputSignal]} continue; set iterm}] 0] connect $net
    lappend tie_nets $net
  }
  set loads [spare_tie_loads $gates]
  for {set load 0} {$load < [llength $loads]} {incr load} {
    lassign [lindex $loads $load] instance pin
    [$instance findITerm $pin] connect [lindex $tie_nets [expr {$load / $max_fanout}]]
  }

  set clock_net [[$block findBTerm $clock] getNet]
  set enable_net [[$block findBTerm $enable] getNet]
  foreach instance $gates {
    if {![is_scan_flop $instance]} continue
    [$instance findITerm CLK] connect $clock_net
    [$instance findITerm SCE] connect $enable_net
  }
  foreach instance $cells {
    $instance setDoNotTouch 1
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }
  list $index $clock [expr {double($left) / $units}] [expr {double($bottom) / $units}] [llength $cells]
}

# the flops must be free while the scan stitching and the clock tree connect them
proc release_spare_flops {} {
  set released {}
  foreach instance [spare_instances] {
    if {[is_scan_flop $instance] && [$instance isDoNotTouch]} {
      $instance setDoNotTouch 0
      lappend released $instance
    }
  }
  return $released
}

proc hold_spare_flops {released} {
  foreach instance $released {
    $instance setDoNotTouch 1
  }
}

# one line a cell, with its place in dbu
proc write_spare_plan {groups file} {
  set out [open $file w]
  puts $out "group\tclock\tcell\tmaster\tx\ty\torientation"
  foreach group $groups {
    lassign $group index clock
    foreach instance [spare_instances] {
      if {![string match spare_${index}_* [$instance getName]]} continue
      puts $out [join [list $index $clock [$instance getName] [[$instance getMaster] getName] {*}[$instance getLocation] [$instance getOrient]] \t]
    }
  }
  close $out
}
