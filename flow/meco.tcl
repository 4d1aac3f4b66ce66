set here [file dirname [file normalize [info script]]]
foreach library [glob $here/lib/*.tcl] {
  source $library
}
source $::env(FLOW_SETUP)
source $here/../scripts/extraction.tcl

# A metal-only change on the routed layout: pins move between nets as the
# change list says, and no cell is added, removed, moved or resized. The fill
# stays in place, only the changed nets are routed, and the router cures
# antennas with metal bridges alone, since a diode is a new cell.

set reports $::env(FLOW_RESULTS)/reports
file mkdir $reports

define_corners {*}$corners
read_db $::env(MECO_DB)
foreach corner $corners {
  foreach library $::env(FLOW_LIBERTY_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_routing_adjustments $routing_adjustments

# new nets and pin moves, as {nets moves}; a move is {instance pin from to}
proc read_changes {file} {
  set nets {}
  set moves {}
  set in [open $file]
  set number 0
  foreach line [split [read $in] \n] {
    incr number
    regsub {#.*$} $line {} line
    set words [regexp -all -inline {\S+} $line]
    if {![llength $words]} continue
    if {[lindex $words 0] eq "net" && [llength $words] == 2} {
      lappend nets [lindex $words 1]
    } elseif {[llength $words] == 4} {
      lappend moves $words
    } else {
      error "$file:$number: neither a net nor a pin move: $line"
    }
  }
  close $in
  list $nets $moves
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "meco: no net $name"
  }
  return $net
}

# every instance, fill included, with master, place and orientation
proc instance_places {} {
  set places {}
  foreach instance [[ord::get_db_block] getInsts] {
    dict set places [$instance getName] [list [[$instance getMaster] getName] [$instance getLocation] [$instance getOrient]]
  }
  return $places
}

# each routed net's wire as length, shape count and box
proc wire_signatures {} {
  set wires {}
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set box [$wire getBBox]
    dict set wires [$net getName] [list [$wire getLength] [$wire count] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $wires
}

# The router moves other nets' wires to make way, whatever their dont_touch
# flag or wire type (48 nets in the first trial of the drop mark). Their
# shapes are held as special wires, which it keeps as they are, while the
# changed nets are routed, and the wires go back afterwards.
proc hold_wires {changed} {
  set held {}
  set shape [odb::new_dbShape]
  set shapes [odb::new_dbWireShapeItr]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    lappend held $net $wire
  }
  return $held
}

proc release_wires {held} {
  foreach {net wire} $held {
    $net destroySWires
    $net clearSpecial
    $wire attach $net
  }
}

set places_before [instance_places]
set wires_before [wire_signatures]
lassign [read_changes $::env(MECO_CHANGES)] new_nets moves

global_route -start_incremental
foreach name $new_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "meco: net $name is in the base already"
  }
  odb::dbNet_create $block $name
}

# Spare cells and their tie nets are dont_touch, which refuses any change of
# connection: the flag is lifted for each move and set again after it.
set changed {}
set cut {}
foreach move $moves {
  lassign $move instance_name pin from to
  set instance [$block findInst $instance_name]
  if {$instance eq "NULL"} {
    error "meco: no instance $instance_name"
  }
  set iterm [$instance findITerm $pin]
  if {$iterm eq "NULL"} {
    error "meco: $instance_name has no pin $pin"
  }
  set net [$iterm getNet]
  set current [expr {$net eq "NULL" ? "-" : [$net getName]}]
  if {$current ne $from} {
    error "meco: $instance_name/$pin is on $current, not $from"
  }
  set flags [list $instance [$instance isDoNotTouch]]
  $instance setDoNotTouch 0
  if {$net ne "NULL"} {
    lappend flags $net [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    dict set changed $from 1
    dict set cut $from 1
  }
  if {$to ne "-"} {
    set target [find_net $to]
    lappend flags $target [$target isDoNotTouch]
    $target setDoNotTouch 0
    $iterm connect $target
    dict set changed $to 1
  }
  foreach {object flag} $flags {
    $object setDoNotTouch $flag
  }
}

# A net that lost a pin loses its wire, which would still reach that pin. One
# that only gained pins keeps its wire, from which the router goes on.
set released 0
foreach name [dict keys $cut] {
  set wire [[find_net $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr released
  }
}

# Held wires lose the double spacing of the clock tree's rule, so the new nets
# take that rule while they are routed. Without it the mark's long nets ran
# beside clock wires, which added 27 ps to a launch clock at the slow corner.
set clock_rule [lindex [$block getNonDefaultRules] 0]
set ruled {}
foreach name $new_nets {
  if {$clock_rule eq ""} break
  set net [find_net $name]
  $net setNonDefaultRule $clock_rule
  lappend ruled $net
}

# the global router takes long nets up to TopMetal1, whose two masks the change can do without
set change_layers Metal2-Metal5
set_net_routing -layers $change_layers [dict keys $changed]
global_route -end_incremental

set held [hold_wires $changed]
detailed_route -output_drc $reports/meco.route.drc.rpt -bridge_antennas -verbose 1
release_wires $held
foreach net $ruled {
  $net setNonDefaultRule NULL
}
set_net_routing -reset [dict keys $changed]

# the whole layout again, with every wire back in place
detailed_route -check_only -output_drc $reports/meco.drc.rpt
set violations [count_violations $reports/meco.drc.rpt]
set antennas [check_antennas -report_file $reports/meco.antenna.rpt]
set wiring_faults [check_wiring]
check_placement

# the base layers' check: every instance, fill too, where it was
set places_after [instance_places]
set counts {added 0 removed 0 resized 0 moved 0}
dict for {name place} $places_after {
  if {![dict exists $places_before $name]} {
    dict incr counts added
    continue
  }
  lassign [dict get $places_before $name] master location orientation
  if {$master ne [lindex $place 0]} {
    dict incr counts resized
  } elseif {$location ne [lindex $place 1] || $orientation ne [lindex $place 2]} {
    dict incr counts moved
  }
}
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    dict incr counts removed
  }
}

# nets whose wires differ from the base, those of the change list apart
set wires_after [wire_signatures]
set rerouted {}
set others {}
set wire_added 0
foreach name [lsort -unique [concat [dict keys $wires_before] [dict keys $wires_after]]] {
  set before [expr {[dict exists $wires_before $name] ? [dict get $wires_before $name] : {0}}]
  set after [expr {[dict exists $wires_after $name] ? [dict get $wires_after $name] : {0}}]
  if {$before eq $after} continue
  if {[dict exists $changed $name]} {
    lappend rerouted $name
    set wire_added [expr {$wire_added + [lindex $after 0] - [lindex $before 0]}]
  } else {
    lappend others $name
  }
}
set units [$block getDbUnitsPerMicron]
set out [open $reports/meco.nets.rpt w]
puts $out [format "%-40s %12s %12s" net "base um" "after um"]
foreach name [lsort [dict keys $changed]] {
  set before [expr {[dict exists $wires_before $name] ? [lindex [dict get $wires_before $name] 0] : 0}]
  set after [expr {[dict exists $wires_after $name] ? [lindex [dict get $wires_after $name] 0] : 0}]
  puts $out [format "%-40s %12.2f %12.2f" $name [expr {double($before) / $units}] [expr {double($after) / $units}]]
}
foreach name [lsort $others] {
  puts $out "moved, not in the change list: $name"
}
close $out

save_stage meco
write_final_views $design $fill_cells

# timing on the extracted layout, both modes, with the sign-off's derates
set ::clock_tree_built 1
set_mode func
set_timing_context $::env(FLOW_SDC_FUNC)
set_mode shift
read_constraints $::env(FLOW_SDC_SHIFT)
annotate_scenes $corners $reports/meco_parasitics
set_mode func
read_constraints_after_tree

# worst setup and hold through each input pin that the change list connects
set out [open $reports/meco.pins.rpt w]
set paths [open $reports/meco.change_paths.rpt w]
puts $out [format "%-34s %-6s %8s %8s  %s" pin corner setup hold endpoints]
foreach move $moves {
  lassign $move instance_name pin from to
  set sta_pin [get_pins -quiet [string map {\\ {}} $instance_name]/$pin]
  if {$to eq "-" || $sta_pin eq "" || [get_property $sta_pin direction] ne "input"} continue
  foreach corner $corners {
    set slacks {}
    set ends {}
    foreach kind {max min} {
      set path [lindex [find_timing_paths -through $sta_pin -path_delay $kind -scenes $corner] 0]
      if {$path eq ""} {
        lappend slacks -
        continue
      }
      lappend slacks [format %.3f [sta::time_sta_ui [$path slack]]]
      lappend ends [get_full_name [$path endpoint]]
      with_output_to_variable text {
        report_checks -through $sta_pin -path_delay $kind -scenes $corner -fields {slew cap} -digits 3
      }
      puts $paths "$instance_name/$pin $corner $kind$text"
    }
    puts $out [format "%-34s %-6s %8s %8s  %s" $instance_name/$pin $corner {*}$slacks [join [lsort -unique $ends] ", "]]
  }
}
close $out
close $paths

report_stage_timing meco
report_stage_figures meco
dict for {kind count} $counts {
  append_figure meco instances_$kind $count
}
append_figure meco fill_cells [fill_cell_count]
append_figure meco nets_cut $released
append_figure meco nets_routed_again [llength $rerouted]
append_figure meco other_nets_moved [llength $others]
append_figure meco wire_added_um [format %.1f [expr {double($wire_added) / $units}]]
append_figure meco router_violations $violations
append_figure meco antenna_violations $antennas
append_figure meco wiring_faults $wiring_faults
report_electrical meco
