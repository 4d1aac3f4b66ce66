set root [file dirname [file dirname [file normalize [info script]]]]
foreach library [glob $root/flow/lib/*.tcl] {
  source $library
}
set level $::env(CHECK_LEVEL)
source $root/flow/$level/setup.tcl

read_db $::env(CHECK_DB)
read_libraries slow
read_constraints $::env(FLOW_SDC_FUNC)
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
  source $::env(CHECK_EDIT)
}

# targets of the floorplan, scan and routing plans
set targets {
  wdet_tap {
    utilization 0.52
    utilization_growth 0.08
    halo 40
    top_layer Metal5
    supply_pin_layer TopMetal1
    chains {pix_clk {0 1 2 3}}
  }
  wdet_top {
    utilization 0.55
    utilization_growth 0.08
    halo 10
    top_layer TopMetal1
    supply_pin_layer TopMetal2
    chains {pix_clk {16 17 18} hclk {19}}
    partition_chains {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14 15}
    channel 40
    west_pins {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp scan_en scan_mode scan_in* scan_out*}
  }
}
set target [dict get $targets $level]

set misses {}
proc miss {text} {
  lappend ::misses $text
  puts "miss: $text"
}

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
proc um {value} {
  expr {double($value) / $::units}
}
set core [$block getCoreArea]
set macros [lmap instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} continue
  set instance
}]

# settings
if {$core_utilization != [dict get $target utilization]} {
  miss "setting: core utilization $core_utilization, plan [dict get $target utilization]"
}
set halo [expr {$level eq "wdet_top" ? $fifo_halo : $macro_halo}]
if {$halo < [dict get $target halo]} {
  miss "setting: macro halo $halo um, plan [dict get $target halo] um"
}
if {[lindex [split $signal_layers -] end] ne [dict get $target top_layer]} {
  miss "setting: signal layers $signal_layers, plan up to [dict get $target top_layer]"
}
if {$grid_pin_layer ne [dict get $target supply_pin_layer]} {
  miss "setting: supply pins on $grid_pin_layer, plan [dict get $target supply_pin_layer]"
}

# utilization: cells without fill, and memories, over the core
set cell_area 0.0
set macro_area 0.0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    if {[$master getName] eq $memory_master} {
      set macro_area [expr {$macro_area + $area}]
    }
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
foreach partition [lmap macro $macros {if {[[$macro getMaster] getName] eq $memory_master} continue; set macro}] {
  set core_area [expr {$core_area - [um [[$partition getMaster] getWidth]] * [um [[$partition getMaster] getHeight]]}]
}
set utilization [expr {($cell_area + $macro_area) / $core_area}]
set low [expr {[dict get $target utilization] - 0.01}]
set high [expr {[dict get $target utilization] + [dict get $target utilization_growth]}]
puts [format "utilization %.3f (cells %.0f um2, memories %.0f um2, core %.0f um2)" $utilization $cell_area $macro_area $core_area]
if {$utilization < $low || $utilization > $high} {
  miss [format "utilization %.3f outside %.2f to %.2f" $utilization $low $high]
}

# keep-outs around macros
# memories keep the halo of the plan all round, partitions keep their channels plain
set zones [lmap macro $macros {
  set box [$macro getBBox]
  if {[[$macro getMaster] getName] eq $memory_master} {
    set reach [lrepeat 4 [expr {round([dict get $target halo] * $units)}]]
  } else {
    set side [expr {round([dict get $target channel] * $units)}]
    set reach [list $side 0 $side 0]
  }
  lassign $reach left bottom right top
  list [$macro getName] [expr {[$box xMin] - $left}] [expr {[$box yMin] - $bottom}] [expr {[$box xMax] + $right}] [expr {[$box yMax] + $top}]
}]
set intruders 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  set box [$instance getBBox]
  foreach zone $zones {
    lassign $zone name x0 y0 x1 y1
    if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      if {[incr intruders] <= 5} {
        miss "keep-out: [$instance getName] inside the keep-out of $name"
      }
    }
  }
}
if {$intruders > 5} {
  miss "keep-out: [expr {$intruders - 5}] more cells inside macro halos"
}

# routing layers
set top_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
if {[$block getMaxRoutingLayer] != $top_level} {
  miss "routing: highest signal layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName], plan [dict get $target top_layer]"
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [$shape getTechLayer]
      if {[$bterm getSigType] in {POWER GROUND}} {
        if {[$layer getName] ne [dict get $target supply_pin_layer]} {
          miss "supply pin [$bterm getName] on [$layer getName]"
        }
      } elseif {[$layer getRoutingLevel] > $top_level} {
        miss "pin [$bterm getName] on [$layer getName], above [dict get $target top_layer]"
      }
    }
  }
}

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc pin_box {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc pin_edge {bterm} {
  lassign [pin_box $bterm] x0 y0 x1 y1
  set die [[ord::get_db_block] getDieArea]
  if {$y0 == [$die yMin]} { return bottom }
  if {$y1 == [$die yMax]} { return top }
  if {$x0 == [$die xMin]} { return left }
  if {$x1 == [$die xMax]} { return right }
  return inside
}

proc signal_bterms {} {
  lmap bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bterm
  }
}

# scan chains, traced through buffers from each scan input to its output
# repair puts buffers and inverter pairs into a chain; each cell passed flips the parity if it inverts
proc passed_net {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  if {[[$iterm getMTerm] getName] ne "A"} {
    return {}
  }
  if {[string match sg13g2_buf_* $master]} {
    return [list [[[$iterm getInst] findITerm X] getNet] 0]
  }
  if {[string match sg13g2_inv_* $master]} {
    return [list [[[$iterm getInst] findITerm Y] getNet] 1]
  }
  return {}
}

proc chain_loads {net} {
  set scan_inputs {}
  set ports {}
  set partition_pins {}
  set inverted 0
  set nets [list [list $net 0]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry current parity
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend ports [$bterm getName]
        incr inverted $parity
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD"} {
        lappend scan_inputs [$iterm getInst]
        incr inverted $parity
      } elseif {[[[$iterm getInst] getMaster] isBlock] && [string match scan_in* $pin]} {
        lappend partition_pins [[$iterm getInst] getName]/$pin
      } else {
        set next [passed_net $iterm]
        if {[llength $next] && [lindex $next 0] ne "NULL"} {
          lappend nets [list [lindex $next 0] [expr {$parity ^ [lindex $next 1]}]]
        }
      }
    }
  }
  list $scan_inputs $ports $partition_pins $inverted
}

proc trace_chain {port} {
  set block [ord::get_db_block]
  set members {}
  set net [[$block findBTerm $port] getNet]
  while {1} {
    lassign [chain_loads $net] scan_inputs ports partition_pins inverted
    if {$inverted} {
      return [list inverted $members]
    }
    if {[llength $partition_pins]} {
      return [list partition $partition_pins]
    }
    if {[llength $scan_inputs] > 1} {
      return [list fork [lmap instance $scan_inputs {$instance getName}]]
    }
    if {[llength $scan_inputs] == 0} {
      return [list end $members $ports]
    }
    set flop [lindex $scan_inputs 0]
    if {[lsearch -exact $members $flop] >= 0} {
      return [list loop $members]
    }
    lappend members $flop
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} {
      return [list open $members]
    }
  }
}

set chained {}
dict for {clock chains} [dict get $target chains] {
  foreach chain $chains {
    set result [trace_chain "scan_in\[$chain\]"]
    switch [lindex $result 0] {
      partition {
        miss "scan chain $chain enters [lindex $result 1], planned for $clock registers of this level"
      }
      fork {
        miss "scan chain $chain forks into [lindex $result 1]"
      }
      loop - open - inverted {
        miss "scan chain $chain is [lindex $result 0] after [llength [lindex $result 1]] registers"
      }
      end {
        lassign $result kind members ports
        set scan_ports [lsearch -all -inline -glob $ports scan_out*]
        if {$scan_ports ne [list "scan_out\[$chain\]"]} {
          miss "scan chain $chain ends at {$scan_ports}, not at scan_out\[$chain\]"
        }
        if {![llength $members]} {
          miss "scan chain $chain holds no register"
        }
        set clocks [lsort -unique [lmap flop $members {flop_clock $flop}]]
        if {$clocks ne [list $clock]} {
          miss "scan chain $chain mixes clocks {$clocks}, planned for $clock"
        }
        if {[llength $members] && [string match *sync_stage1* [plain_name [lindex $members end]]]} {
          miss "scan chain $chain ends on the synchronizer input [[lindex $members end] getName]"
        }
        foreach flop $members {
          dict incr chained [$flop getName]
        }
        puts "scan chain $chain: $clock, [llength $members] registers"
      }
    }
  }
}
set unchained 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  if {[$master findMTerm SCD] eq "NULL" && [string match sg13g2_df* [$master getName]]} {
    miss "scan: [$instance getName] is no scan flip-flop"
  } elseif {[$master findMTerm SCD] ne "NULL" && ![dict exists $chained [$instance getName]]} {
    if {[incr unchained] <= 5} {
      miss "scan: [$instance getName] is on no chain"
    }
  }
}
if {$unchained > 5} {
  miss "scan: [expr {$unchained - 5}] more registers on no chain"
}
dict for {name count} $chained {
  if {$count > 1} {
    miss "scan: $name is on $count chains"
  }
}

# spare cells are fixed and dont_touch, and no other standard cell is either
set spare_count 0
foreach instance [$block getInsts] {
  if {[[$instance getMaster] isBlock]} continue
  set status [$instance getPlacementStatus]
  set fixed [expr {$status in {FIRM LOCKED COVER}}]
  if {[is_spare $instance]} {
    incr spare_count
    if {!$fixed} {
      miss "spares: [$instance getName] is $status, not fixed"
    }
    if {![$instance isDoNotTouch]} {
      miss "spares: [$instance getName] is not dont_touch"
    }
  } elseif {$fixed || [$instance isDoNotTouch]} {
    miss "spares: [$instance getName] is fixed or dont_touch and is no spare"
  }
}
puts "spares: $spare_count cells"

# level plans
if {$level eq "wdet_tap"} {
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  set stack {}
  dict for {role plan} $memory_stack {
    set found [lmap macro $macros {
      if {![string match [dict get $plan pattern] [plain_name $macro]]} continue
      set macro
    }]
    if {[llength $found] != 1} {
      miss "memory $role: [llength $found] instances match"
      continue
    }
    set macro [lindex $found 0]
    set orientation [dict get {down R0 up MX} [dict get $plan pins]]
    if {[$macro getOrient] ne $orientation} {
      miss "memory $role is [$macro getOrient], its pins must face [dict get $plan pins] ($orientation)"
    }
    if {[[$macro getBBox] xMax] != [$core xMax]} {
      miss "memory $role is not flush with the east side of the core"
    }
    lappend stack [list $role [[$macro getBBox] yMax]]
  }
  set order [lmap entry [lsort -integer -decreasing -index 1 $stack] {lindex $entry 0}]
  if {$order ne [dict keys $memory_stack]} {
    miss "memories from the north are {$order}, plan {[dict keys $memory_stack]}"
  }
  set column_end [expr {[$core xMin] + round($logic_column_width * $units)}]
  foreach bterm [signal_bterms] {
    lassign [pin_box $bterm] x0 y0 x1 y1
    if {[pin_edge $bterm] ne "bottom" || $x1 > $column_end} {
      miss "pin [$bterm getName] lies off the south edge below the logic column"
    }
  }
}

if {$level eq "wdet_top"} {
  # partitions in a row across the north, u_tap0 at the west, channels within the plan
  set row [lsort -integer -index 1 [lmap name $partitions {
    set instance [$block findInst $name]
    if {$instance eq "NULL"} {
      miss "partition $name is missing"
      continue
    }
    set orientation [dict get $partition_orientations $name]
    if {[[$instance getMaster] getName] ne $partition_master || [$instance getOrient] ne $orientation} {
      miss "partition $name is [[$instance getMaster] getName] in [$instance getOrient], plan $partition_master in $orientation"
    }
    if {[[$instance getBBox] yMax] != [$core yMax]} {
      miss "partition $name is not flush with the north side of the core"
    }
    list $name [[$instance getBBox] xMin] [[$instance getBBox] xMax] [[$instance getBBox] yMin]
  }]]
  if {[lmap entry $row {lindex $entry 0}] ne $partitions} {
    miss "partitions from the west are {[lmap entry $row {lindex $entry 0}]}, plan {$partitions}"
  }
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set gap [um [expr {[lindex $east 1] - [lindex $west 2]}]]
    if {$gap > [dict get $target channel]} {
      miss "channel between [lindex $west 0] and [lindex $east 0] is [format %.2f $gap] um, plan at most [dict get $target channel] um"
    }
  }
  set partition_bottom [lindex $row 0 3]

  # fifo memories at the strip's south side, pins facing north, under the pin-free part of a partition
  set fifo_spans {}
  dict for {role plan} $fifo_memories {
    set found [lmap macro $macros {
      if {![string match [dict get $plan pattern] [plain_name $macro]]} continue
      set macro
    }]
    if {[llength $found] != 1} {
      miss "memory $role: [llength $found] instances match"
      continue
    }
    set macro [lindex $found 0]
    set box [$macro getBBox]
    if {[$macro getOrient] ne "MX"} {
      miss "memory $role is [$macro getOrient], its pins must face north (MX)"
    }
    if {[$box yMin] != [$core yMin]} {
      miss "memory $role is not at the south side of the strip"
    }
    set over [$block findInst [dict get $plan under]]
    if {[$box xMin] < [[$over getBBox] xMin] || [$box xMax] > [[$over getBBox] xMax]} {
      miss "memory $role does not lie under [dict get $plan under]"
    }
    lappend fifo_spans [list [$box xMin] [$box xMax]]
  }
  foreach name $partitions {
    set instance [$block findInst $name]
    foreach iterm [$instance getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set shapes [[$iterm getMTerm] getMPins]
      if {![llength $shapes]} continue
      set x [[$iterm getBBox] xMin]
      foreach span $fifo_spans {
        if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
          miss "partition pin $name/[[$iterm getMTerm] getName] lies above a fifo memory"
          break
        }
      }
    }
  }

  # pins: pixels alternate in bus-bit order along the south edge, on topmetal1 above the memories
  set pixels {}
  foreach bterm [signal_bterms] {
    set name [$bterm getName]
    set edge [pin_edge $bterm]
    lassign [pin_box $bterm] x0 y0 x1 y1
    set layer [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
    if {[regexp {^(test|ref)_pix\[(\d+)\]$} $name -> bus bit]} {
      lappend pixels [list [expr {2 * $bit + ($bus eq "ref")}] $x0 $name]
      set above [expr {[llength [lmap span $fifo_spans {if {$x1 < [lindex $span 0] || $x0 > [lindex $span 1]} continue; set span}]] > 0}]
      if {$above && $layer ne $crossing_pin_layer} {
        miss "pin $name lies above a fifo memory on $layer, plan $crossing_pin_layer"
      }
    }
    set west [expr {[lsearch -glob [lmap pattern [dict get $target west_pins] {string match $pattern $name}] 1] >= 0}]
    if {$west && $edge ne "left"} {
      miss "pin $name is on the $edge edge, plan west"
    }
    if {!$west && $edge ne "bottom"} {
      miss "pin $name is on the $edge edge, plan south"
    }
  }
  set by_place [lmap entry [lsort -integer -index 1 $pixels] {lindex $entry 0}]
  if {$by_place ne [lsort -integer $by_place] || [llength $by_place] != 160} {
    miss "pixel pins are not in bus-bit order, test and reference alternating, west to east"
  }

  # chains 0 to 15 pass through the partitions, chain 4t + c through chain c of u_tap<t>
  foreach chain [dict get $target partition_chains] {
    set expected "[lindex $partitions [expr {$chain / 4}]]/scan_in\[[expr {$chain % 4}]\]"
    set result [trace_chain "scan_in\[$chain\]"]
    if {[lindex $result 0] ne "partition" || [lindex $result 1] ne [list $expected]} {
      miss "scan chain $chain does not enter $expected"
    }
  }
}

if {[llength $misses]} {
  puts "floorplan check: [llength $misses] misses"
  exit 1
}
puts "floorplan check: every target met"
