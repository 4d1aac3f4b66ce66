# the tree builder moves clock gates towards their registers, which can stretch an enable path across the die
proc set_placement_status {master status} {
  foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] getName] eq $master} {
      $instance setPlacementStatus $status
    }
  }
}

proc detach_clock_pins {master pins} {
  set detached {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] getName] ne $master} continue
    foreach pin $pins {
      [$instance findITerm $pin] disconnect
      dict lappend detached [$instance getName] $pin
    }
  }
  return $detached
}

# midway between the early and the late arrival of the clock's rising edge; empty where it does not arrive
proc clock_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
  set pattern [string cat {\(} $clock { \^\) r (-?\d[.\d]*):(-?\d[.\d]*)}]
  if {![regexp $pattern $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

proc instance_pin {instance pin} {
  get_pins -of_objects [get_cells [$instance getName]] -filter "name == $pin"
}

proc memory_clock_arrival {instance pins clock scene} {
  set arrivals [lmap pin $pins {clock_arrival [instance_pin $instance $pin] $clock $scene}]
  if {"" in $arrivals} {
    error "[$instance getName] misses $clock at some of $pins"
  }
  tcl::mathfunc::max {*}$arrivals
}

proc is_clock_buffer {instance} {
  set cell [get_lib_cells -quiet */[[$instance getMaster] getName]]
  if {$cell eq "" || ![[lindex $cell 0] is_buffer]} {
    return 0
  }
  set output [instance_pin $instance X]
  expr {$output ne "" && [sta::is_clock $output]}
}

# buffers of the tree with room for one more load, as {instance x y}
proc clock_tree_taps {max_fanout} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set taps {}
  foreach instance [$block getInsts] {
    if {![is_clock_buffer $instance]} continue
    set loads 0
    set drives_block 0
    foreach iterm [[[$instance findITerm X] getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      incr loads
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set drives_block 1
      }
    }
    if {$loads >= $max_fanout || $drives_block} continue
    lassign [$instance getLocation] x y
    lappend taps [list $instance [expr {double($x) / $units}] [expr {double($y) / $units}]]
  }
  return $taps
}

# a net on the memory's clock pins, and the point in um outside its halo in front of them
proc memory_clock_net {instance pins halo} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set xs {}
  set ys {}
  foreach pin $pins {
    set box [[$instance findITerm $pin] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  }
  set box [$instance getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
  set pin_y [tcl::mathfunc::min {*}$ys]
  set away [expr {-$halo - 2.0}]
  if {$pin_y > $middle} {
    set pin_y [tcl::mathfunc::max {*}$ys]
    set away [expr {$halo + 2.0}]
  }
  set net [odb::dbNet_create $block [string map {. _ [ _ ] _ \\ {}} [$instance getName]]_clock]
  $net setSigType CLOCK
  foreach pin $pins {
    [$instance findITerm $pin] connect $net
  }
  list $net [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] [expr {$pin_y + $away}]
}

# buffers spaced evenly from the tap to the memory, the first beside the tap
proc build_clock_chain {tap net x y count master} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  lassign [$tap getLocation] tap_x tap_y
  set tap_x [expr {double($tap_x) / $units}]
  set tap_y [expr {double($tap_y) / $units}]
  set input [[$tap findITerm X] getNet]
  set chain {}
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] [$net getName]_buffer_$index]
    [$buffer findITerm A] connect $input
    if {$index == $count - 1} {
      set output $net
    } else {
      set output [odb::dbNet_create $block [$net getName]_$index]
      $output setSigType CLOCK
    }
    [$buffer findITerm X] connect $output
    set share [expr {double($index) / $count}]
    $buffer setLocation [expr {round(($tap_x + ($x - $tap_x) * $share) * $units)}] [expr {round(($tap_y + ($y - $tap_y) * $share) * $units)}]
    $buffer setPlacementStatus PLACED
    lappend chain $buffer
    set input $output
  }
  estimate_parasitics -placement
  return $chain
}

proc remove_clock_chain {chain} {
  foreach buffer [lreverse $chain] {
    set output [[$buffer findITerm X] getNet]
    odb::dbInst_destroy $buffer
    if {![llength [$output getITerms]]} {
      odb::dbNet_destroy $output
    }
  }
}

# the memory joins the tree through a chain of buffers from the tap whose arrival, chain included, comes nearest
# to lead ahead of the registers' mean
proc clock_memory_early {instance pins clock lead tolerance master segment max_fanout halo scene exclude} {
  set target [expr {[mean_clock_arrival $clock $scene] - $lead}]
  lassign [memory_clock_net $instance $pins $halo] net x y
  # a buffer and its segment of wire, in ns, and the error of that guess, which each trial corrects
  set step 0.2
  set offset 0.0
  set tried {}
  set best {}
  for {set trial 0} {$trial < 4} {incr trial} {
    set ranked {}
    foreach entry [clock_tree_taps $max_fanout] {
      lassign $entry tap tap_x tap_y
      if {$tap in $tried || [$tap getName] in $exclude} continue
      set arrival [clock_arrival [instance_pin $tap X] $clock $scene]
      if {$arrival eq ""} continue
      set count [expr {max(1, int(ceil((abs($tap_x - $x) + abs($tap_y - $y)) / $segment)))}]
      set estimate [expr {$arrival + $count * $step + $offset}]
      lappend ranked [list [expr {abs($estimate - $target) + 0.02 * $count}] $tap $count]
    }
    if {![llength $ranked]} break
    lassign [lindex [lsort -real -index 0 $ranked] 0] score tap count
    lappend tried $tap
    set chain [build_clock_chain $tap $net $x $y $count $master]
    set error [expr {[memory_clock_arrival $instance $pins $clock $scene] - $target}]
    remove_clock_chain $chain
    if {![llength $best] || abs($error) < abs([lindex $best 2])} {
      set best [list $tap $count $error]
    }
    if {abs($error) <= $tolerance} break
    set offset [expr {$offset + $error}]
  }
  lassign $best tap count error
  set chain [build_clock_chain $tap $net $x $y $count $master]
  set_dont_touch [lmap buffer $chain {$buffer getName}]
  list $chain $tap $target $error
}

proc clock_memories_early {detached clock lead tolerance master segment max_fanout halo scene} {
  set exclude {}
  set report {}
  dict for {name pins} $detached {
    set instance [[ord::get_db_block] findInst $name]
    lassign [clock_memory_early $instance $pins $clock $lead $tolerance $master $segment $max_fanout $halo $scene $exclude] chain tap target error
    lappend exclude {*}[lmap buffer $chain {$buffer getName}]
    lappend report [list $name [$tap getName] [llength $chain] [format %.3f $target] [format %.3f $error]]
  }
  return $report
}

proc report_memory_clocks {master pins clock corners file} {
  set out [open $file w]
  puts $out [format "%-8s %-8s %-8s %s" corner mean memory instance]
  foreach corner $corners {
    set mean [mean_clock_arrival $clock $corner]
    foreach instance [[ord::get_db_block] getInsts] {
      if {[[$instance getMaster] getName] ne $master} continue
      set arrival [memory_clock_arrival $instance $pins $clock $corner]
      puts $out [format "%-8s %-8.3f %-8.3f %s" $corner $mean $arrival [$instance getName]]
    }
  }
  close $out
}

# the platform's wire and layer capacitances, those of the named layers scaled
proc scale_wire_capacitance {factor layers} {
  set in [open $::env(FLOW_PLATFORM)/setRC.tcl]
  set text [read $in]
  close $in
  foreach {-> layer resistance capacitance} [regexp -all -inline -line {^set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)} $text] {
    set scale [expr {$layer in $layers ? $factor : 1.0}]
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}]
  }
  foreach {-> kind resistance capacitance} [regexp -all -inline -line {^set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)} $text] {
    set_wire_rc -$kind -resistance $resistance -capacitance [expr {$capacitance * $factor}]
  }
}
