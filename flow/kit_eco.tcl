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

  # the router first goes on from its own wires, since in run t1 taking the nets near a few
  # violations up again left the incremental global route in overflow, and each seed opened more
  for {set again 1} {$again <= 2 && [count_violations $report] > 0} {incr again} {
    puts "kit eco: [count_violations $report] router violations, routed on from the wires"
    detailed_route -output_drc $report -verbose 1
  }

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

# legalization, routing and, given a folder, extraction after an edit; returns the cells
# freed, the cells beyond the limit, the nets routed again and the router's violations
proc finish_edit {stage before pins_before limit {parasitics ""}} {
  global corners
  set reports $::env(FLOW_RESULTS)/reports
  lassign [legalize_locally $before $limit] evicted far
  set released [release_changed_nets $pins_before]
  global_route -end_incremental
  route_changed_nets $reports/$stage.drc.rpt
  global_connect
  if {$parasitics ne ""} {
    annotate_scenes $corners $reports/$parasitics
  }
  list $evicted $far $released [count_violations $reports/$stage.drc.rpt]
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
lassign [finish_edit kit_swap $frozen $pins_before $swap_move_limit] evicted far released violations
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
append_figure kit_swap router_violations $violations
report_electrical kit_swap

# repair on the derived parasitics, with the cells it leaves unchanged locked
proc kit_repair_round {round} {
  global setup_margin hold_margin electrical_margin
  set before [standard_cells]
  set pins_before [net_pin_shapes]
  global_route -start_incremental
  free_scan_controls
  repair_design -cap_margin $electrical_margin -slew_margin $electrical_margin
  hold_scan_controls
  set removed [remove_excess_hold_buffers $hold_margin $::hold_buffer_delay]
  repair_timing -setup -setup_margin $setup_margin -few_cells -skip_cell_moves -skip_placing_again
  repair_timing -hold -hold_margin $hold_margin -skip_cell_moves -skip_placing_again
  lassign [finish_edit kit_round$round $before $pins_before $::local_move_limit kit_parasitics_round$round] \
    evicted far released violations
  report_stage_figures kit_round$round
  append_figure kit_round$round hold_buffers_removed [llength $removed]
  append_figure kit_round$round nets_routed_again $released
  append_figure kit_round$round router_violations $violations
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
  lassign [finish_edit kit_round$round $before $pins_before $::local_move_limit kit_parasitics_round$round] \
    evicted far released violations
  report_stage_figures kit_round$round
  append_figure kit_round$round drivers_sized_up [llength $resized]
  append_figure kit_round$round nets_routed_again $released
  append_figure kit_round$round router_violations $violations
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

# Sign-off judges clock pin slew at the typical corner alone, at most 150 ps,
# while the libraries allow 2.5 ns at every corner. The ECO keeps the tree as
# built, and in run k23 flip-flops that legalization carried 165 to 708 um
# from their leaf drivers took six leaf nets to 190 ps at sign-off. On that
# layout the flow read the clock pins from 5 ps under to 10 ps over the
# sign-off's figures, so the leaves are held 10 ps under the limit.
set clock_sink_slew_limit 0.150
set clock_sink_slew_margin 0.010

# A library needs a scene to be read into, and the session's corners are fixed
# before the first library, so the typical libraries go into a scene of a mode
# without constraints, from which the typical scenes of both modes take them.
proc define_typical_scenes {} {
  set libraries $::env(FLOW_LIBERTY_TYP)
  set_mode typical_libraries
  define_scene typical_libraries -liberty $::env(FLOW_LIBERTY_SLOW)
  foreach library $libraries {
    read_liberty -scene typical_libraries $library
  }
  define_scene typ -mode func -liberty $libraries
  define_scene shift_typ -mode shift -liberty $libraries
  set_mode func
}

# the nominal extraction that annotate_scenes writes beside the corners' files
proc annotate_typical {folder} {
  foreach scene {typ shift_typ} {
    read_spef -corner $scene $folder/nominal.spef
  }
}

proc worst_slew {pin scenes} {
  with_output_to_variable text {report_slews -scenes $scenes -digits 6 $pin}
  if {![regexp {\^ \S+:(\S+) v \S+:(\S+)} $text -> rise fall]} {
    return ""
  }
  if {![string is double -strict $rise] || ![string is double -strict $fall]} {
    return ""
  }
  expr {max($rise, $fall)}
}

# worst rising or falling slew at each register clock pin over the scenes
proc clock_sink_slews {scenes} {
  set slews {}
  foreach pin [all_registers -clock_pins] {
    set slew [worst_slew $pin $scenes]
    if {$slew ne ""} {
      dict set slews [get_full_name $pin] $slew
    }
  }
  return $slews
}

proc worst_load_slew {net scenes} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set slew [worst_slew $pin $scenes]
    if {$slew ne ""} {
      set worst [expr {max($worst, $slew)}]
    }
  }
  return $worst
}

# the weakest stronger master that takes the net's loads under the aim on the
# parasitics as read, or none; the driver keeps its master
proc clock_driver_size {name aim} {
  set net [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == output"]]
  set original [[[[ord::get_db_block] findInst $name] getMaster] getName]
  set master $original
  set found ""
  while {$found eq "" && [set master [stronger_master $master]] ne ""} {
    replace_cell $name $master
    if {[worst_load_slew $net {typ shift_typ}] <= $aim} {
      set found $master
    }
  }
  replace_cell $name $original
  return $found
}

# The strip's rows are full at its ends, where a wider cell that finds no gap
# within the move limit frees its neighbours, and in a first trial three
# flip-flops of the loader went 174 to 232 um. A changed clock cell therefore
# takes a free gap within the limit, and the nearest one is searched here:
# the lower left corner and orientation of the place, in database units, or
# nothing. The cell named by ignore does not count as an obstacle.
proc nearest_gap {x y width reach {ignore ""}} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {abs([$box yMin] - $y) > $reach} continue
    dict set rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient] {}]
  }
  set low [expr {$x - $reach - $width}]
  set high [expr {$x + $reach + $width}]
  set obstacles {}
  foreach instance [$block getInsts] {
    if {[$instance getName] eq $ignore || [[$instance getMaster] isFiller]} continue
    set box [$instance getBBox]
    set margin 0
    set halo [$instance getHalo]
    if {$halo ne "NULL"} {
      set margin [tcl::mathfunc::max [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
    }
    lappend obstacles [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach obstacle $obstacles {
    lassign $obstacle x0 y0 x1 y1
    if {$x1 <= $low || $x0 >= $high} continue
    foreach row_y [dict keys $rows] {
      if {$row_y < $y0 || $row_y >= $y1} continue
      set entry [dict get $rows $row_y]
      lset entry 4 end+1 [list $x0 $x1]
      dict set rows $row_y $entry
    }
  }
  set best {}
  dict for {row_y entry} $rows {
    lassign $entry start end site orient taken
    set cursor [expr {max($start, $low)}]
    lappend taken [list [expr {min($end, $high)}] $end]
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span x0 x1
      if {$x0 - $cursor >= $width} {
        set place [expr {min(max($x, $cursor), $x0 - $width)}]
        set place [expr {$start + int(ceil(double($place - $start) / $site)) * $site}]
        if {$place + $width > $x0} {
          set place [expr {$place - $site}]
        }
        set cost [expr {abs($place - $x) + abs($row_y - $y)}]
        if {$place >= $cursor && $cost <= $reach && (![llength $best] || $cost < [lindex $best 0])} {
          set best [list $cost $place $row_y $orient]
        }
      }
      set cursor [expr {max($cursor, $x1)}]
    }
  }
  lrange $best 1 end
}

proc input_loads {net} {
  llength [lmap iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }]
}

# the output net of another buffer or inverter of the same kind on the same
# grandparent net, with room for one more load, nearest to the place given
proc spare_sibling_net {net_name x y} {
  set block [ord::get_db_block]
  set parent ""
  foreach iterm [[$block findNet $net_name] getITerms] {
    if {[$iterm isOutputSignal]} {
      set parent [$iterm getInst]
    }
  }
  if {$parent eq ""} {
    return ""
  }
  set grandparent ""
  foreach iterm [$parent getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      set grandparent [$iterm getNet]
    }
  }
  if {$grandparent eq ""} {
    return ""
  }
  set kind [regsub {_[0-9]+$} [[$parent getMaster] getName] {}]
  set best ""
  foreach iterm [$grandparent getITerms] {
    if {![$iterm isInputSignal]} continue
    set sibling [$iterm getInst]
    if {[$sibling getName] eq [$parent getName]} continue
    if {[regsub {_[0-9]+$} [[$sibling getMaster] getName] {}] ne $kind} continue
    foreach output [$sibling getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      set net [$output getNet]
      if {[input_loads $net] >= $::max_fanout} continue
      lassign [$sibling getLocation] sibling_x sibling_y
      set cost [expr {abs($sibling_x - $x) + abs($sibling_y - $y)}]
      if {$best eq "" || $cost < $best_cost} {
        set best [$net getName]
        set best_cost $cost
      }
    }
  }
  return $best
}

# The loads beyond the widest gap in their distance from the driver go to a
# copy of it, on a net of their own. The copy takes the free gap nearest to
# the driver, no farther than its loads, since each micron that it stands
# away lengthens the parent net and delays the parent's other leaves (a copy
# beside its far loads in a first trial made the loader's leaves 94 ps
# later). Far loads of leaves that share a parent net and a master, and lie
# within the move limit of each other, share a copy up to the fanout limit.
proc split_clock_net {name suffix reach} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set instance [$block findInst $name]
  set master [$instance getMaster]
  set output ""
  set inputs {}
  foreach iterm [$instance getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output $iterm
    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
  }
  if {$output eq ""} {
    return 0
  }
  set net [$output getNet]
  set box [$output getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [$iterm getBBox]
    set load_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set load_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    lappend loads [list [expr {abs($load_x - $x) + abs($load_y - $y)}] $iterm $load_x $load_y]
  }
  if {[llength $loads] < 2} {
    return 0
  }
  set loads [lsort -integer -index 0 $loads]
  set cut 1
  set widest -1
  for {set index 1} {$index < [llength $loads]} {incr index} {
    set gap [expr {[lindex $loads $index 0] - [lindex $loads [expr {$index - 1}] 0]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  set moved [lrange $loads $cut end]
  set sum_x 0
  set sum_y 0
  foreach entry $moved {
    incr sum_x [lindex $entry 2]
    incr sum_y [lindex $entry 3]
  }
  set far_x [expr {$sum_x / [llength $moved]}]
  set far_y [expr {$sum_y / [llength $moved]}]
  set key [list [$master getName] $inputs]

  # a copy made earlier in the round for the same parent and master
  set copy ""
  if {[dict exists $::clock_copies $key]} {
    foreach entry [dict get $::clock_copies $key] {
      lassign $entry shared shared_x shared_y
      set shared_net [[$shared findITerm [[$output getMTerm] getName]] getNet]
      if {abs($shared_x - $far_x) + abs($shared_y - $far_y) > $reach * $units} continue
      if {[llength [$shared_net getITerms]] - 1 + [llength $moved] > $::max_fanout} continue
      set copy $shared
      set copy_net $shared_net
      break
    }
  }
  # a new copy is one more load on the parent net, which the fanout limit binds
  # too; a full parent passes the copy to a sibling of the same kind
  if {$copy eq ""} {
    set copy_inputs {}
    foreach {pin input} $inputs {
      if {[input_loads [$block findNet $input]] >= $::max_fanout} {
        set sibling ""
        if {[llength $inputs] == 2} {
          set sibling [spare_sibling_net $input $x $y]
        }
        if {$sibling eq ""} {
          puts "kit eco: $name not split: $input is full and has no sibling with room"
          return 0
        }
        puts "kit eco: $name: $input is full, the copy hangs on $sibling"
        set input $sibling
      }
      lappend copy_inputs $pin $input
    }
    set place [nearest_gap $x $y [$master getWidth] [expr {abs($far_x - $x) + abs($far_y - $y)}]]
    if {![llength $place]} {
      puts "kit eco: $name not split: no free place between it and its far loads"
      return 0
    }
    set copy [odb::dbInst_create $block $master ${name}_$suffix]
    foreach {pin input} $copy_inputs {
      [$copy findITerm $pin] connect [$block findNet $input]
    }
    set copy_net [odb::dbNet_create $block [$net getName]_$suffix]
    $copy_net setSigType CLOCK
    [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
    lassign $place copy_x copy_y orient
    $copy setOrient $orient
    $copy setLocation $copy_x $copy_y
    $copy setPlacementStatus PLACED
    dict lappend ::clock_copies $key [list $copy $far_x $far_y]
  }
  foreach entry $moved {
    set iterm [lindex $entry 1]
    $iterm disconnect
    $iterm connect $copy_net
  }
  lassign [$copy getLocation] copy_x copy_y
  puts [format "kit eco: %s split, %d of %d loads to %s at (%.2f, %.2f), the nearest load %.1f um from the driver" \
    $name [llength $moved] [llength $loads] [$copy getName] [expr {double($copy_x) / $units}] \
    [expr {double($copy_y) / $units}] [expr {double([lindex $loads $cut 0]) / $units}]]
  llength $moved
}

# mean clock arrival at the leaves' loads, by scene
proc leaf_arrivals {drivers scenes} {
  set arrivals {}
  foreach name $drivers {
    set net [get_nets -of_objects [get_pins -of_objects [get_cells $name] -filter "direction == output"]]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
      foreach clock [get_property $pin clocks] {
        foreach scene $scenes {
          set arrival [clock_arrival $pin [get_name $clock] $scene]
          if {$arrival ne ""} {
            dict set arrivals [get_full_name $pin] $scene $arrival
          }
        }
      }
    }
  }
  return $arrivals
}

# Each round takes every leaf driver with a load over the aim at the typical
# corner in either mode. The weakest stronger master that reaches the aim is
# taken where a gap for it lies within the move limit; otherwise the net is
# split. Changed cells are legalized, the changed nets routed and extracted,
# and the tree is timed again.
proc kit_clock_round {round aim} {
  global corners
  set reports $::env(FLOW_RESULTS)/reports
  set block [ord::get_db_block]
  set reach [expr {round($::local_move_limit * [$block getDbUnitsPerMicron])}]
  set scenes [list [lindex $corners 0] [lindex $corners end] typ]
  set slews [clock_sink_slews {typ shift_typ}]
  set drivers {}
  set over 0
  dict for {pin slew} $slews {
    if {$slew <= $aim} continue
    incr over
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter "direction == output"]
    if {$driver eq ""} {
      puts "kit eco: $pin is driven by a port"
      continue
    }
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
  puts [format "kit eco: %d clock pins over %.3f ns, worst %.4f ns, behind %d drivers" $over $aim \
    [tcl::mathfunc::max 0 {*}[dict values $slews]] [dict size $drivers]]
  if {![dict size $drivers]} {
    return [list 0 0]
  }

  set arrivals_before [leaf_arrivals [dict keys $drivers] $scenes]
  set before [standard_cells]
  set pins_before [net_pin_shapes]
  set sized {}
  set split {}
  set ::clock_copies {}
  global_route -start_incremental
  foreach name [dict keys $drivers] {
    set instance [$block findInst $name]
    if {$instance eq "NULL" || [$instance isDoNotTouch]} {
      puts "kit eco: clock driver $name left as it is"
      continue
    }
    set from [[$instance getMaster] getName]
    set master [clock_driver_size $name $aim]
    if {$master ne ""} {
      lassign [$instance getLocation] x y
      set width [[[ord::get_db] findMaster $master] getWidth]
      if {[llength [nearest_gap $x $y $width $reach $name]]} {
        replace_cell $name $master
        lappend sized "$name $from $master"
        continue
      }
      puts "kit eco: no gap for $master within [format %.1f $::local_move_limit] um of $name"
    }
    if {[split_clock_net $name split$round $::local_move_limit]} {
      lappend split $name
    }
  }
  if {![llength $sized] && ![llength $split]} {
    global_route -end_incremental
    return [list 0 0]
  }
  lassign [finish_edit kit_clock$round $before $pins_before $::local_move_limit kit_clock_parasitics$round] \
    evicted far released violations
  annotate_typical $reports/kit_clock_parasitics$round

  # skew and hold of the tree as it now stands
  set shift 0.0
  dict for {pin entry} [leaf_arrivals [dict keys $drivers] $scenes] {
    dict for {scene arrival} $entry {
      if {[dict exists $arrivals_before $pin $scene]} {
        set shift [expr {max($shift, abs($arrival - [dict get $arrivals_before $pin $scene]))}]
      }
    }
  }
  set out [open $reports/kit_clock$round.skew.rpt w]
  foreach scene $scenes {
    foreach check {setup hold} {
      with_output_to_variable text {report_clock_skew -$check -scenes $scene -digits 3}
      puts $out "$scene $check\n$text"
    }
  }
  close $out
  report_stage_figures kit_clock$round
  append_figure kit_clock$round clock_pins_over_aim_before $over
  append_figure kit_clock$round clock_drivers_sized_up [llength $sized]
  append_figure kit_clock$round clock_nets_split [llength $split]
  append_figure kit_clock$round cells_freed $evicted
  append_figure kit_clock$round leaf_arrival_shift_ns [format %.3f $shift]
  append_figure kit_clock$round clock_pin_slew_typical_ns [format %.4f [tcl::mathfunc::max 0 {*}[dict values [clock_sink_slews {typ shift_typ}]]]]
  append_figure kit_clock$round nets_routed_again $released
  append_figure kit_clock$round router_violations $violations
  foreach entry $sized {
    puts "kit eco: clock driver sized up $entry"
  }
  list [expr {[llength $sized] + [llength $split]}] [report_electrical kit_clock$round]
}

# at most three rounds on the clock leaves, each followed by a repair round
# where the leaves' new delays break setup or hold
set kit_clock_rounds 3
define_typical_scenes
annotate_typical [expr {$rounds ? "$reports/kit_parasitics_round$rounds" : "$reports/kit_swap_parasitics"}]
set clock_sink_slew_aim [expr {$clock_sink_slew_limit - $clock_sink_slew_margin}]
set clock_rounds 0
while {$clock_rounds < $kit_clock_rounds} {
  incr clock_rounds
  lassign [kit_clock_round $clock_rounds $clock_sink_slew_aim] changed electrical
  if {$changed == 0} break
  set left $electrical
  if {![met $left]} {
    incr rounds
    set left [kit_repair_round $rounds]
    annotate_typical $reports/kit_parasitics_round$rounds
  }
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
annotate_typical $reports/kit_eco_parasitics
read_constraints_after_tree
report_stage_timing kit_eco
report_stage_figures kit_eco
append_figure kit_eco rounds $rounds
append_figure kit_eco clock_rounds $clock_rounds
append_figure kit_eco electrical_violations $left
set slews [clock_sink_slews {typ shift_typ}]
append_figure kit_eco clock_pin_slew_typical_ns [format %.4f [tcl::mathfunc::max 0 {*}[dict values $slews]]]
append_figure kit_eco clock_pins_over_limit [llength [lmap slew [dict values $slews] {if {$slew <= $clock_sink_slew_limit} continue; set slew}]]
append_figure kit_eco banned_cells_swapped [dict size $swapped]
append_figure kit_eco instances_frozen [dict size $frozen]
dict for {kind count} $counts {
  append_figure kit_eco instances_$kind $count
}
append_figure kit_eco instances_changed_beyond_swaps $changed
append_figure kit_eco change_share [format %.4f [expr {double($changed) / [dict size $frozen]}]]
