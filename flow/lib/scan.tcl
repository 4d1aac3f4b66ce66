proc scan_twin {master} {
  if {![regexp {^sg13g2_(df\w+)$} [$master getName] -> base]} {
    return ""
  }
  set twin [[ord::get_db] findMaster sg13g2_s$base]
  if {$twin eq "NULL"} {
    error "[$master getName] has no scan twin"
  }
  return $twin
}

proc is_scan_flop {instance} {
  expr {[[$instance getMaster] findMTerm SCD] ne "NULL"}
}

# partitions count in neither figure
proc cell_area_with_scan {macro_masters} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set cells 0.0
  set macros 0.0
  foreach instance [$block getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock]} {
      if {[$master getName] in $macro_masters} {
        set macros [expr {$macros + double([$master getWidth]) * [$master getHeight] / $units / $units}]
      }
      continue
    }
    set twin [scan_twin $master]
    if {$twin ne ""} {
      set master $twin
    }
    set cells [expr {$cells + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  list $cells $macros
}

# each flop is rebuilt as its scan twin under the same name, with the enable on its own port
proc swap_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set count 0
  foreach instance [$block getInsts] {
    set twin [scan_twin [$instance getMaster]]
    if {$twin eq ""} {
      continue
    }
    set name [$instance getName]
    set replacement [odb::dbInst_create $block $twin ${name}__scan]
    foreach iterm [$instance getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      $iterm disconnect
      [$replacement findITerm $pin] connect $net
    }
    [$replacement findITerm SCE] connect $enable_net
    odb::dbInst_destroy $instance
    $replacement rename $name
    incr count
  }
  return $count
}

proc flop_clock {instance} {
  set pin [get_pins -of_objects [get_cells [$instance getName]] -filter "name == CLK"]
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
  if {[llength $clocks] != 1} {
    error "[$instance getName] is clocked by {$clocks}"
  }
  return [lindex $clocks 0]
}

# serpentine order over horizontal bands, so that neighbours in a chain are neighbours on the die
proc serpentine_order {instances band_height} {
  set keyed {}
  foreach instance $instances {
    lassign [$instance getLocation] x y
    set band [expr {$y / $band_height}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $instance]
  }
  lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}
}

# The flops split into horizontal slabs, one a chain, and each chain runs
# west to east through its slab's lower half and back through its upper
# half, so that both its ends lie at the west, beside the scan ports.
proc loop_orders {instances count} {
  set by_height [lmap entry [lsort -integer -index 0 [lmap instance $instances {
    list [lindex [$instance getLocation] 1] $instance
  }]] {lindex $entry 1}]
  set total [llength $by_height]
  set orders {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set slab [lrange $by_height [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $slab] / 2}]
    set keyed {}
    foreach instance [lrange $slab 0 [expr {$half - 1}]] {
      lappend keyed [list [lindex [$instance getLocation] 0] $instance]
    }
    set outward [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
    set keyed {}
    foreach instance [lrange $slab $half end] {
      lappend keyed [list [lindex [$instance getLocation] 0] $instance]
    }
    set back [lmap entry [lsort -integer -decreasing -index 0 $keyed] {lindex $entry 1}]
    lappend orders [concat $outward $back]
  }
  return $orders
}

proc is_synchronizer_input {instance} {
  string match *sync_stage1* [$instance getName]
}

proc connect_scan_output {block port driver_net location buffer_master} {
  set bterm [$block findBTerm $port]
  set old_net [$bterm getNet]
  $bterm disconnect
  foreach iterm [$old_net getITerms] {
    if {[$iterm isOutputSignal] && [llength [$old_net getITerms]] == 1 && [llength [$old_net getBTerms]] == 0} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
    odb::dbNet_destroy $old_net
  }
  set net [odb::dbNet_create $block [string map {[ _ ] {}} $port]_chain]
  $bterm connect $net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] [string map {[ _ ] {}} $port]_driver]
  [$buffer findITerm A] connect $driver_net
  [$buffer findITerm X] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}

proc is_tie_cell {instance} {
  string match sg13g2_tie* [[$instance getMaster] getName]
}

# a flop whose data is tied holds a constant, which only a spare may do
proc tied_data {instance} {
  set net [[$instance findITerm D] getNet]
  if {$net eq "NULL"} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [is_tie_cell [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

proc stitch_scan_chains {chains band_height buffer_master {shape serpentine}} {
  set block [ord::get_db_block]
  set flops {}
  set spares 0
  foreach instance [$block getInsts] {
    if {![is_scan_flop $instance]} continue
    if {[is_spare $instance]} {
      incr spares
    } elseif {[tied_data $instance]} {
      error "scan: [$instance getName] has its data tied and is no spare"
    }
    dict lappend flops [flop_clock $instance] $instance
  }
  puts "scan: $spares spare flops among the registers"
  if {[lsort [dict keys $flops]] ne [lsort [dict keys $chains]]} {
    error "scan flops are clocked by {[dict keys $flops]}, chains are planned for {[dict keys $chains]}"
  }
  set report {}
  dict for {clock ports} $chains {
    set inputs [dict get $ports in]
    set outputs [dict get $ports out]
    set count [llength $inputs]
    if {$shape eq "loops"} {
      set orders [loop_orders [dict get $flops $clock] $count]
    } else {
      set order [serpentine_order [dict get $flops $clock] [expr {round($band_height * [$block getDbUnitsPerMicron])}]]
      set total [llength $order]
      set orders {}
      for {set chain 0} {$chain < $count} {incr chain} {
        lappend orders [lrange $order [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
      }
    }
    for {set chain 0} {$chain < $count} {incr chain} {
      set members [lindex $orders $chain]
      if {[is_synchronizer_input [lindex $members end]]} {
        set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
      }
      set previous [[$block findBTerm [lindex $inputs $chain]] getNet]
      foreach instance $members {
        set scan_data [$instance findITerm SCD]
        if {[$scan_data getNet] ne "NULL"} {
          $scan_data disconnect
        }
        $scan_data connect $previous
        set previous [[$instance findITerm Q] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block [$instance getName]_scan_q]
          [$instance findITerm Q] connect $previous
        }
      }
      connect_scan_output $block [lindex $outputs $chain] $previous [[lindex $members end] getLocation] $buffer_master
      lappend report [list $clock [lindex $inputs $chain] [lindex $outputs $chain] [llength $members]]
    }
  }
  return $report
}
