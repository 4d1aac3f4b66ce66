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

# Changed cells are legalized with every other cell locked, and the placer
# takes each to the nearest gap of its width. In the top's full strip rows
# that gap lay up to a millimetre away (353 cells over 12 rows in a first
# trial), and pushing the row's cells aside moved five or six of them for
# each such cell. A cell that lands beyond the limit goes back to its place
# and is held there, and only the cells that it overlaps are freed, to go to
# the nearest gaps of their own, smaller, widths.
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

proc overlaps {box spans} {
  foreach span $spans {
    lassign $span x0 x1
    if {[$box xMin] < $x1 && [$box xMax] > $x0} {
      return 1
    }
  }
  return 0
}

proc legalize_locally {before limit} {
  set block [ord::get_db_block]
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
  set evicted {}
  for {set attempt 0} {[llength $stuck] && $attempt < 3} {incr attempt} {
    # held cells by row, no two of which overlap
    set held {}
    set rows {}
    foreach cell $stuck {
      set box [$cell getBBox]
      if {[dict exists $rows [$box yMin]] && [overlaps $box [dict get $rows [$box yMin]]]} continue
      dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
      $cell setPlacementStatus LOCKED
      lappend held $cell
    }
    set still_locked {}
    foreach instance $locked {
      set box [$instance getBBox]
      if {[dict exists $rows [$box yMin]] && [overlaps $box [dict get $rows [$box yMin]]]} {
        $instance setPlacementStatus PLACED
        dict set evicted [$instance getName] 1
      } else {
        lappend still_locked $instance
      }
    }
    set locked $still_locked
    # changed cells already within the limit stay where they are
    dict for {name location} $start {
      set instance [$block findInst $name]
      if {$instance in $stuck} continue
      set box [$instance getBBox]
      if {[dict exists $rows [$box yMin]] && [overlaps $box [dict get $rows [$box yMin]]]} continue
      $instance setPlacementStatus LOCKED
      lappend held $instance
    }
    puts "kit eco: [llength $stuck] cells beyond [format %.1f $limit] um, [llength $held] held, [dict size $evicted] cells beside them freed"
    detailed_placement
    foreach cell $held {
      $cell setPlacementStatus PLACED
    }
    set stuck [return_far_cells $start $limit]
  }
  # a held cell that is still out of place, such as a twin at a row's end, goes to the nearest legal site
  detailed_placement
  unlock_cells $locked
  check_placement
  list [dict size $evicted] [llength $stuck]
}

# each signal net's pin shapes, so that a twin whose input pins lie where the banned cell's did leaves their nets alone
proc net_pin_shapes {} {
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set here {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend here [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach bterm [$net getBTerms] {
      lappend here [$bterm getName]
    }
    dict set shapes [$net getName] [lsort $here]
  }
  return $shapes
}

# Over the west fifo memory, where every crossing shares Metal5 and TopMetal1,
# a route can end with a few violations (k16, and 10 shorts beside the west
# pins in the second round of k22). The nets that they name, and those with a
# pin within 10 um of one, are taken up and routed again on another seed, at
# most four times.
proc violation_nets {report reach} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set in [open $report]
  set text [read $in]
  close $in
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    dict set names [string map {\\ {}} $name] 1
  }
  set boxes {}
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\s*\) - \(\s*([-\d.]+),\s*([-\d.]+)\s*\)} $text] {
    lappend boxes [list [expr {($x0 - $reach) * $units}] [expr {($y0 - $reach) * $units}] \
      [expr {($x1 + $reach) * $units}] [expr {($y1 + $reach) * $units}]]
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $names [$net getName]]} continue
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      foreach area $boxes {
        lassign $area x0 y0 x1 y1
        if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
          dict set names [$net getName] 1
          break
        }
      }
      if {[dict exists $names [$net getName]]} break
    }
  }
  dict keys $names
}

proc route_changed_nets {report} {
  detailed_route -output_drc $report -verbose 1
  for {set try 1} {$try <= 4 && [count_violations $report] > 0} {incr try} {
    set names [violation_nets $report 10]
    global_route -start_incremental
    set taken 0
    foreach name $names {
      set net [[ord::get_db_block] findNet $name]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr taken
      }
    }
    global_route -end_incremental
    puts "kit eco: [count_violations $report] router violations, $taken nets routed again on seed $try"
    detailed_route -output_drc $report -verbose 1 -or_seed $try
  }
}

# wires of every net whose pins were added, removed or moved are taken up for the router
proc release_changed_nets {pins_before} {
  set touched 0
  dict for {name pins} [net_pin_shapes] {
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
set swap_move_limit [expr {[info exists ::env(KIT_SWAP_MOVE_LIMIT)] ? $::env(KIT_SWAP_MOVE_LIMIT) : $local_move_limit}]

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
set pins_before [net_pin_shapes]
set swapped {}
set swap_location {}
global_route -start_incremental
foreach instance [$block getInsts] {
  set master [[$instance getMaster] getName]
  if {[dict exists $twins $master]} {
    # a mirrored twin grows to the west, so that its pins stay where they were
    set twin [[ord::get_db] findMaster [dict get $twins $master]]
    set growth [expr {[$twin getWidth] - [[$instance getMaster] getWidth]}]
    if {[$instance getOrient] in {R180 MY}} {
      lassign [$instance getLocation] x y
      $instance setLocation [expr {$x - $growth}] $y
    }
    $instance swapMaster $twin
    dict set swapped [$instance getName] $master
    dict set swap_location [$instance getName] [$instance getLocation]
  }
}
remove_fillers
lassign [legalize_locally $frozen $swap_move_limit] evicted far
set released [release_changed_nets $pins_before]
global_route -end_incremental
route_changed_nets $reports/kit_swap.drc.rpt
global_connect
save_stage kit_swap
puts "kit eco: [dict size $swapped] banned cells swapped, $released nets routed again"

# Repair keeps the frozen logic and ties, changes a few cells at a time, and
# moves no cell and no part of the clock tree: by default it places a crowded
# die again behind the tree, which in run k17 went with 1,492 new buffers and
# a route that did not converge.
set_opt_config -keep_logic 1 -keep_tie_cells 1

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
append_figure kit_swap cells_freed_for_twins $evicted
append_figure kit_swap cells_beyond_move_limit $far
append_figure kit_swap nets_routed_again $released
append_figure kit_swap router_violations [count_violations $reports/kit_swap.drc.rpt]
report_electrical kit_swap

# repair on the derived parasitics, with the cells it leaves unchanged locked
proc kit_repair_round {round} {
  global corners setup_margin hold_margin electrical_margin
  set reports $::env(FLOW_RESULTS)/reports
  set before [standard_cells]
  set pins_before [net_pin_shapes]
  global_route -start_incremental
  free_scan_controls
  repair_design -cap_margin $electrical_margin -slew_margin $electrical_margin
  hold_scan_controls
  set removed [remove_excess_hold_buffers $hold_margin $::hold_buffer_delay]
  repair_timing -setup -setup_margin $setup_margin -few_cells -skip_cell_moves -skip_placing_again
  repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
  lassign [legalize_locally $before $::local_move_limit] evicted far
  set released [release_changed_nets $pins_before]
  global_route -end_incremental
  route_changed_nets $reports/kit_round$round.drc.rpt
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
  set pins_before [net_pin_shapes]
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
  lassign [legalize_locally $before $::local_move_limit] evicted far
  set released [release_changed_nets $pins_before]
  global_route -end_incremental
  route_changed_nets $reports/kit_round$round.drc.rpt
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

# at most three rounds of repair, then at most two of sizing
set kit_repair_rounds 3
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
  } elseif {$was_swapped && ([dict get $swap_location $name] ne [lindex $cell 1] || $orient ne [lindex $cell 2])} {
    dict incr counts swapped_and_moved
  } elseif {!$was_swapped && ($location ne [lindex $cell 1] || $orient ne [lindex $cell 2])} {
    dict incr counts moved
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
