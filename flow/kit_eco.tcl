set here [file dirname [file normalize [info script]]]
foreach library [glob $here/lib/*.tcl] {
  source $library
}
source $::env(FLOW_SETUP)
source $here/../scripts/extraction.tcl
source $here/../scripts/kit_manifest.tcl

# The kit update bans the drive-1 scan flip-flops and the two shortest delay
# cells and raises Metal1 to Metal5 capacitance by 12%. The frozen layout keeps
# its outline, pins, macros and grid: each banned cell takes its twin in place,
# and the routed repair then works on the derived libraries and extraction
# rules, which FLOW_PLATFORM and the FLOW_LIBERTY variables name for this stage.
# Every cell that an edit leaves as it was is locked while the rows are
# legalized, so that only new, resized and swapped cells can move.

set reports $::env(FLOW_RESULTS)/reports
file mkdir $reports
lassign [read_manifest $::env(KIT_MANIFEST)] banned sources
set_dont_use $banned

define_corners {*}$corners
read_db $::env(KIT_ECO_DB)
foreach corner $corners {
  foreach library $::env(FLOW_LIBERTY_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}
set block [ord::get_db_block]

# standard cells by name, with master, place and orientation
proc standard_cells {} {
  set cells {}
  foreach instance [[ord::get_db_block] getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    dict set cells [$instance getName] [list [$master getName] [$instance getLocation] [$instance getOrient]]
  }
  return $cells
}

# cells that an edit left with their master are locked; returns them for unlock_cells
proc lock_unchanged_cells {before} {
  set locked {}
  foreach instance [[ord::get_db_block] getInsts] {
    set name [$instance getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$instance getMaster] getName]} continue
    if {[$instance getPlacementStatus] ne "PLACED"} continue
    $instance setPlacementStatus LOCKED
    lappend locked $instance
  }
  return $locked
}

proc unlock_cells {locked} {
  foreach instance $locked {
    $instance setPlacementStatus PLACED
  }
}

# A wider twin keeps its origin, and the cells of its row on the side with
# the nearer free site step aside by the overlap. The placer would instead
# carry the cell to the nearest gap of its whole width, which in the top's full
# strip rows lay up to a millimetre away.
proc row_obstacles {row} {
  set block [ord::get_db_block]
  set box [$row getBBox]
  set obstacles {}
  set boxes [lmap blockage [$block getBlockages] {$blockage getBBox}]
  foreach instance [$block getInsts] {
    if {![[$instance getMaster] isBlock]} continue
    lappend boxes [$instance getBBox]
    set halo [$instance getHalo]
    if {$halo ne "NULL"} {
      set bbox [$instance getBBox]
      lappend obstacles [list [expr {[$bbox xMin] - [$halo xMin]}] [expr {[$bbox xMax] + [$halo xMax]}] \
        [expr {[$bbox yMin] - [$halo yMin]}] [expr {[$bbox yMax] + [$halo yMax]}]]
    }
  }
  foreach other $boxes {
    lappend obstacles [list [$other xMin] [$other xMax] [$other yMin] [$other yMax]]
  }
  set found {}
  foreach obstacle $obstacles {
    lassign $obstacle x0 x1 y0 y1
    if {$y1 <= [$box yMin] || $y0 >= [$box yMax] || $x1 <= [$box xMin] || $x0 >= [$box xMax]} continue
    lappend found [list $x0 $x1 ""]
  }
  return $found
}

proc widen_in_place {widened} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $row]
  }
  # cells by row segment, with obstacles as cells that never move
  set members {}
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock] || [$instance getPlacementStatus] eq "NONE"} continue
    set box [$instance getBBox]
    if {![dict exists $rows [$box yMin]]} continue
    foreach segment [dict get $rows [$box yMin]] {
      lassign $segment x0 x1 row
      if {[$box xMin] >= $x0 && [$box xMin] < $x1} {
        set member [expr {[$instance getPlacementStatus] eq "PLACED" ? $instance : ""}]
        dict lappend members $row [list [$box xMin] [$box xMax] $member]
        break
      }
    }
  }
  set moved {}
  set unresolved 0
  foreach instance $widened {
    set box [$instance getBBox]
    set row ""
    foreach segment [dict get $rows [$box yMin]] {
      lassign $segment x0 x1 candidate
      if {[$box xMin] >= $x0 && [$box xMin] < $x1} {
        set row $candidate
      }
    }
    if {$row eq "" || ![dict exists $members $row]} {
      incr unresolved
      continue
    }
    if {![dict exists $rows obstacles$row]} {
      dict set rows obstacles$row 1
      dict set members $row [concat [dict get $members $row] [row_obstacles $row]]
    }
    set cells [lsort -integer -index 0 [dict get $members $row]]
    set index [lsearch -exact -index 2 $cells $instance]
    set cells [lreplace $cells $index $index [list [$box xMin] [$box xMax] $instance]]
    set row_box [$row getBBox]
    set plans {}
    # push to the east
    set plan {}
    set edge [$box xMax]
    set feasible 0
    for {set next [expr {$index + 1}]} {1} {incr next} {
      if {$next >= [llength $cells]} {
        set feasible [expr {$edge <= [$row_box xMax]}]
        break
      }
      lassign [lindex $cells $next] x0 x1 other
      if {$x0 >= $edge} {
        set feasible 1
        break
      }
      if {$other eq ""} break
      set shift [expr {$edge - $x0}]
      lappend plan [list $next $shift]
      set edge [expr {$x1 + $shift}]
    }
    if {$feasible} {
      lappend plans $plan
    }
    # the widened cell and its western neighbours to the west
    set overlap 0
    if {$index + 1 < [llength $cells]} {
      set overlap [expr {[$box xMax] - [lindex $cells [expr {$index + 1}] 0]}]
    }
    if {$overlap > 0} {
      set plan [list [list $index [expr {-$overlap}]]]
      set edge [expr {[$box xMin] - $overlap}]
      set feasible 0
      for {set next [expr {$index - 1}]} {1} {incr next -1} {
        if {$next < 0} {
          set feasible [expr {$edge >= [$row_box xMin]}]
          break
        }
        lassign [lindex $cells $next] x0 x1 other
        if {$x1 <= $edge} {
          set feasible 1
          break
        }
        if {$other eq ""} break
        set shift [expr {$edge - $x1}]
        lappend plan [list $next $shift]
        set edge [expr {$x0 + $shift}]
      }
      if {$feasible} {
        lappend plans $plan
      }
    }
    if {![llength $plans]} {
      incr unresolved
      continue
    }
    set best [lindex [lsort -integer -index 0 [lmap plan $plans {list [llength [lsearch -all -inline -not -index 0 $plan $index]] $plan}]] 0 1]
    foreach step $best {
      lassign $step position shift
      lassign [lindex $cells $position] x0 x1 other
      lassign [$other getLocation] x y
      $other setLocation [expr {$x + $shift}] $y
      set cells [lreplace $cells $position $position [list [expr {$x0 + $shift}] [expr {$x1 + $shift}] $other]]
      if {$other ne $instance} {
        dict set moved [$other getName] 1
      }
    }
    dict set members $row $cells
  }
  list [dict size $moved] $unresolved
}

# Changed cells are legalized with every other cell locked, and the placer
# takes each to the nearest gap of its width. In the top's full strip rows
# that gap lay up to a millimetre away (353 cells over 12 rows in a first
# trial). A cell that lands beyond the limit goes back to its place, and its
# row's cells step aside, or else the cells around it are freed in a window
# that doubles each try.
proc return_far_cells {start limit} {
  set block [ord::get_db_block]
  set reach [expr {$limit * [$block getDbUnitsPerMicron]}]
  set far {}
  dict for {name location} $start {
    set instance [$block findInst $name]
    lassign [$instance getLocation] x y
    lassign $location x0 y0
    if {abs($x - $x0) + abs($y - $y0) > $reach} {
      lappend far $instance
      $instance setLocation $x0 $y0
    }
  }
  return $far
}

proc legalize_locally {before limit window} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set start {}
  foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[$instance getPlacementStatus] ne "PLACED"} continue
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$instance getMaster] getName]} continue
    if {[[$instance getMaster] isFiller]} continue
    dict set start $name [$instance getLocation]
  }
  set locked [lock_unchanged_cells $before]
  detailed_placement
  set stuck [return_far_cells $start $limit]
  set stepped 0
  if {[llength $stuck]} {
    unlock_cells $locked
    set in_rows [lmap instance $stuck {
      if {![dict exists $before [$instance getName]]} continue
      set instance
    }]
    lassign [widen_in_place $in_rows] stepped unresolved
    puts "kit eco: [llength $stuck] cells beyond [format %.1f $limit] um, $stepped cells stepped aside, $unresolved left"
    set locked [lock_unchanged_cells $before]
    detailed_placement
    set stuck [return_far_cells $start $limit]
  }
  set freed 0
  for {set attempt 0} {[llength $stuck] && $attempt < 4} {incr attempt} {
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set reach [expr {round($window * $units)}]
    set still_locked {}
    foreach instance $locked {
      lassign [$instance getLocation] x y
      set near 0
      foreach cell $stuck {
        lassign [$cell getLocation] cx cy
        if {abs($y - $cy) <= $row_height && abs($x - $cx) <= $reach} {
          set near 1
          break
        }
      }
      if {$near} {
        $instance setPlacementStatus PLACED
        dict set start [$instance getName] [$instance getLocation]
        incr freed
      } else {
        lappend still_locked $instance
      }
    }
    set locked $still_locked
    puts "kit eco: [llength $stuck] cells beyond [format %.1f $limit] um, $freed neighbours freed within [format %.1f $window] um"
    detailed_placement
    set stuck [return_far_cells $start $limit]
    set window [expr {$window * 2}]
  }
  if {[llength $stuck]} {
    detailed_placement
  }
  unlock_cells $locked
  list $stepped [llength $stuck]
}

# wires of every net whose pins were added, removed or moved are taken up for the router
proc release_changed_nets {pins_before} {
  set touched 0
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      set wire [[[ord::get_db_block] findNet $name] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  return $touched
}

# legalization around changed cells, in um
set local_move_limit 50.0
set neighbour_window 5.0

# one for one, flip-flops to their drive-2 twins and delay cells to the kept one
set kept_delay_cell sg13g2_dlygate4sd3_1
set twins {}
foreach master $banned {
  if {[string match sg13g2_dlygate* $master]} {
    set twin $kept_delay_cell
  } else {
    set twin [regsub {_1$} $master _2]
  }
  if {$twin ne $master && $twin ni $banned && [[ord::get_db] findMaster $twin] ne "NULL"} {
    dict set twins $master $twin
  } elseif {[llength [lmap instance [$block getInsts] {
      if {[[$instance getMaster] getName] ne $master} continue
      set instance
    }]]} {
    error "$master has instances and no twin that the update keeps"
  }
}
set frozen [standard_cells]
set pins_before [net_pins]
set swapped {}
global_route -start_incremental
foreach instance [$block getInsts] {
  set master [[$instance getMaster] getName]
  if {[dict exists $twins $master]} {
    $instance swapMaster [[ord::get_db] findMaster [dict get $twins $master]]
    dict set swapped [$instance getName] $master
  }
}
remove_fillers
lassign [legalize_locally $frozen $local_move_limit $neighbour_window] stepped_aside far
set released [release_changed_nets $pins_before]
global_route -end_incremental
detailed_route -output_drc $reports/kit_swap.drc.rpt -verbose 1
global_connect
puts "kit eco: [dict size $swapped] banned cells swapped, $released nets routed again"

set ::clock_tree_built 1
set_mode func
set_timing_context $::env(FLOW_SDC_FUNC)
set_mode shift
read_constraints $::env(FLOW_SDC_SHIFT)
annotate_scenes $corners $reports/kit_swap_parasitics
set_mode func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_routing_adjustments $routing_adjustments
report_stage_timing kit_swap
report_stage_figures kit_swap
append_figure kit_swap banned_cells_swapped [dict size $swapped]
append_figure kit_swap cells_stepped_aside $stepped_aside
append_figure kit_swap cells_beyond_move_limit $far
append_figure kit_swap nets_routed_again $released
append_figure kit_swap router_violations [count_violations $reports/kit_swap.drc.rpt]
report_electrical kit_swap

# repair on the derived parasitics, with the cells it leaves unchanged locked
proc kit_repair_round {round} {
  global corners setup_margin hold_margin electrical_margin
  set reports $::env(FLOW_RESULTS)/reports
  set before [standard_cells]
  set pins_before [net_pins]
  global_route -start_incremental
  free_scan_controls
  repair_design -cap_margin $electrical_margin -slew_margin $electrical_margin
  hold_scan_controls
  set removed [remove_excess_hold_buffers $hold_margin $::hold_buffer_delay]
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  lassign [legalize_locally $before $::local_move_limit $::neighbour_window] stepped far
  set released [release_changed_nets $pins_before]
  global_route -end_incremental
  detailed_route -output_drc $reports/kit_round$round.drc.rpt -verbose 1
  global_connect
  annotate_scenes $corners $reports/kit_parasitics_round$round
  report_stage_figures kit_round$round
  append_figure kit_round$round hold_buffers_removed [llength $removed]
  append_figure kit_round$round nets_routed_again $released
  append_figure kit_round$round router_violations [count_violations $reports/kit_round$round.drc.rpt]
  report_electrical kit_round$round
}

# Slew and capacitance misses that the repair leaves after routing lie on
# nets whose extracted load exceeds its estimate (the top's scan output
# drivers, run k4). Each driver of such a net is sized up one step in place
# of a wider margin, which in run k4 rebuffered hundreds of nets and left the
# router unable to converge in the strip.
proc stronger_master {master} {
  if {![regexp {^(.*_)(\d+)$} $master -> stem drive]} {
    return ""
  }
  foreach step {2 4 8 16} {
    if {$step <= $drive} continue
    set candidate $stem$step
    if {[[ord::get_db] findMaster $candidate] eq "NULL" || $candidate in $::banned} continue
    if {[llength [lmap pattern $::env(DONT_USE_CELLS) {if {![string match $pattern $candidate]} continue; set pattern}]]} continue
    return $candidate
  }
  return ""
}

proc electrical_drivers {} {
  free_scan_controls
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  hold_scan_controls
  set drivers {}
  foreach {line pin_name} [regexp -all -inline -line {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+ \(VIOLATED\)} $text] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} continue
    if {[get_property $pin direction] ne "output"} {
      set pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    foreach driver $pin {
      dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
    }
  }
  dict keys $drivers
}

proc kit_sizing_round {round} {
  global corners
  set reports $::env(FLOW_RESULTS)/reports
  set before [standard_cells]
  set pins_before [net_pins]
  set resized {}
  global_route -start_incremental
  foreach name [electrical_drivers] {
    set instance [[ord::get_db_block] findInst $name]
    if {$instance eq "NULL"} continue
    set master [stronger_master [[$instance getMaster] getName]]
    if {$master eq ""} continue
    if {[catch {replace_cell $name $master} message]} {
      puts "kit eco: $name not sized up: $message"
      continue
    }
    lappend resized "$name $master"
  }
  lassign [legalize_locally $before $::local_move_limit $::neighbour_window] stepped far
  set released [release_changed_nets $pins_before]
  global_route -end_incremental
  detailed_route -output_drc $reports/kit_round$round.drc.rpt -verbose 1
  global_connect
  annotate_scenes $corners $reports/kit_parasitics_round$round
  report_stage_figures kit_round$round
  append_figure kit_round$round drivers_sized_up [llength $resized]
  append_figure kit_round$round nets_routed_again $released
  append_figure kit_round$round router_violations [count_violations $reports/kit_round$round.drc.rpt]
  foreach entry $resized {
    puts "kit eco: sized up $entry"
  }
  list [llength $resized] [report_electrical kit_round$round]
}

proc met {left} {
  global corners
  expr {$left == 0 && [worst_slack -max -scene [lindex $corners 0]] >= 0 \
    && [worst_slack -min -scene [lindex $corners end]] >= 0 \
    && [worst_slack -max -scene shift_[lindex $corners 0]] >= 0 \
    && [worst_slack -min -scene shift_[lindex $corners end]] >= 0}
}

# two rounds of repair, then at most two of sizing
set kit_repair_rounds 2
set kit_sizing_rounds 2
set rounds 0
set left -1
while {$rounds < $kit_repair_rounds} {
  incr rounds
  set left [kit_repair_round $rounds]
  if {[met $left]} break
}
set sizing_rounds 0
while {$left > 0 && $sizing_rounds < $kit_sizing_rounds} {
  incr rounds
  incr sizing_rounds
  lassign [kit_sizing_round $rounds] resized left
  if {$resized == 0} break
}

filler_placement $fill_cells
global_connect
check_placement
check_supplies 0
save_stage kit_eco
write_final_views $design $fill_cells

# instances changed beyond the swaps: added, removed, resized or moved
set after [standard_cells]
set counts {added 0 removed 0 resized 0 moved 0 swapped_and_moved 0}
dict for {name cell} $after {
  if {![dict exists $frozen $name]} {
    dict incr counts added
    continue
  }
  lassign [dict get $frozen $name] master location orient
  set was_swapped [dict exists $swapped $name]
  if {$master ne [lindex $cell 0] && !($was_swapped && [lindex $cell 0] eq [dict get $twins $master])} {
    dict incr counts resized
  } elseif {$location ne [lindex $cell 1] || $orient ne [lindex $cell 2]} {
    dict incr counts [expr {$was_swapped ? "swapped_and_moved" : "moved"}]
  }
}
dict for {name cell} $frozen {
  if {![dict exists $after $name]} {
    dict incr counts removed
  }
}
# a swapped cell that moved to take its wider twin is part of its swap, and is counted apart
set changed [expr {[dict get $counts added] + [dict get $counts removed] + [dict get $counts resized] + [dict get $counts moved]}]

annotate_scenes $corners $reports/kit_eco_parasitics
read_constraints_after_tree
report_stage_timing kit_eco
report_stage_figures kit_eco
append_figure kit_eco rounds $rounds
append_figure kit_eco electrical_violations $left
append_figure kit_eco banned_cells_swapped [dict size $swapped]
append_figure kit_eco instances_frozen [dict size $frozen]
dict for {kind count} $counts {
  append_figure kit_eco instances_$kind $count
}
append_figure kit_eco instances_changed_beyond_swaps $changed
append_figure kit_eco change_share [format %.4f [expr {double($changed) / [dict size $frozen]}]]
