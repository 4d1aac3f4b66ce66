set level $::env(CHECK_LEVEL)
set layout $::env(CHECK_LAYOUT)
set plan_file $::env(CHECK_PLAN)
set report_file $::env(CHECK_REPORT)
set enable_port $::env(CHECK_ENABLE)
set tie_fanout $::env(CHECK_TIE_FANOUT)

# the planned group, held apart from the flow's copy so that a change there fails the census
set group_cells {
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
set tie_masters {tiehi sg13g2_tiehi tielo sg13g2_tielo}
set orientations {R0 R90 R180 R270 MX MY MXR90 MYR90}

# cells that a scan or clock path may pass through
set buffers {sg13g2_buf_*}
set delay_cells {sg13g2_dlygate4sd*}
set inverters {sg13g2_inv_*}
set scan_path_cells [concat $buffers $delay_cells]
set clock_path_cells [concat $buffers $inverters]

set faults {}
proc fault {name text} {
  lappend ::faults "$name: $text"
}

proc finish {} {
  foreach fault $::faults {
    puts "spares: $fault"
  }
  if {[info exists ::report]} {
    puts $::report "\nfaults [llength $::faults]"
    foreach fault $::faults {
      puts $::report $fault
    }
    close $::report
  }
  if {[llength $::faults]} {
    puts "spares: $::level $::layout: FAIL, [llength $::faults] faults"
    exit 1
  }
  puts "spares: $::level $::layout: pass, every group whole, in place and connected as planned"
  exit 0
}

# plan
if {![file isfile $plan_file]} {
  fault $plan_file "no plan"
  finish
}
set in [open $plan_file]
set lines [split [string trimright [read $in] \n] \n]
close $in
if {[lindex $lines 0] ne [join {group clock cell master x y orientation} \t]} {
  fault $plan_file "header not understood"
  finish
}
set planned {}
set groups {}
set members {}
set number 1
foreach line [lrange $lines 1 end] {
  incr number
  set fields [split $line \t]
  lassign $fields group clock cell master x y orientation
  if {[llength $fields] != 7 || ![regexp {^\d+$} $group] || ![regexp {^\S+$} $clock] || ![regexp {^\S+$} $master]
      || ![regexp {^-?\d+$} $x] || ![regexp {^-?\d+$} $y] || $orientation ni $orientations
      || ![regexp {^spare_(\d+)_([a-z0-9]+)_(\d+)$} $cell -> cell_group kind]
      || $cell_group ne $group || ($kind ni [dict keys $group_cells] && $kind ni [dict keys $tie_masters])} {
    fault "$plan_file line $number" "not understood: $line"
    continue
  }
  if {[dict exists $planned $cell]} {
    fault $cell "planned twice"
    continue
  }
  if {[dict exists $groups $group] && [dict get $groups $group clock] ne $clock} {
    fault $cell "clock $clock, its group's is [dict get $groups $group clock]"
  }
  dict set planned $cell [list $group $clock $kind $master $x $y $orientation]
  dict set groups $group clock $clock
  dict lappend members $group $cell
}
if {![dict size $planned]} {
  fault $plan_file "no cell planned"
}

# each group's cells as the spare stage builds them
foreach group [dict keys $groups] {
  set counts {}
  foreach cell [dict get $members $group] {
    lassign [dict get $planned $cell] - - kind master
    dict incr counts $kind
    set expected [expr {[dict exists $group_cells $kind] ? [lindex [dict get $group_cells $kind] 0] : [dict get $tie_masters $kind]}]
    if {$master ne $expected} {
      fault $cell "planned as $master, a $kind is $expected"
    }
  }
  dict for {kind plan} $group_cells {
    lassign $plan master count
    set found [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    if {$found != $count} {
      fault "group $group" "$found planned $kind cells, $count expected"
    }
  }
  if {![dict exists $counts tiehi] || [dict get $counts tiehi] != 1} {
    fault "group $group" "not exactly one tiehi cell planned"
  }
  dict set groups $group tiehi_net spare_${group}_tiehi_0_net
  dict set groups $group tie_nets [lmap cell [dict get $members $group] {
    if {[lindex [dict get $planned $cell] 2] ni {tiehi tielo}} continue
    string cat $cell _net
  }]
}

# spares that a metal-only change list connects, one "instance pin from to" line a move
set used {}
if {[info exists ::env(CHECK_USED)] && $::env(CHECK_USED) ne ""} {
  if {![file isfile $::env(CHECK_USED)]} {
    fault $::env(CHECK_USED) "no change list"
    finish
  }
  set in [open $::env(CHECK_USED)]
  foreach line [split [read $in] \n] {
    regsub {#.*$} $line {} line
    set words [regexp -all -inline {\S+} $line]
    if {[llength $words] == 4 && [string match spare_* [lindex $words 0]]} {
      dict set used [lindex $words 0] 1
    }
  }
  close $in
  foreach cell [dict keys $used] {
    if {![dict exists $planned $cell]} {
      fault $cell "in the change list, not in the plan"
    } elseif {[lindex [dict get $planned $cell] 2] in {tiehi tielo}} {
      fault $cell "a tie cell in the change list"
    }
  }
}

# layout
if {![file isfile $::env(CHECK_DB)]} {
  fault $::env(CHECK_DB) "no layout"
  finish
}
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set report [open $report_file w]
puts $report "level $level, $layout layout $::env(CHECK_DB), plan $plan_file"
puts $report "distances in um, Manhattan, between cell centres"

proc um {value} {
  expr {double($value) / $::units}
}

proc centre {instance} {
  set box [$instance getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc signal_pins {instance direction} {
  lmap iterm [$instance getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne $direction} continue
    set iterm
  }
}

proc drivers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend found [list pin $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] in {INPUT INOUT}} {
      lappend found [list port $bterm]
    }
  }
  return $found
}

# Back from a net through single-input cells whose masters match, to the
# first driver that is a port or another cell, as {kind object}: kind is
# port, pin, open, several or long.
# the driver at the head of a chain of the given cells, as {kind object inverters passed}
proc chain_head {net patterns} {
  set inverted 0
  for {set depth 0} {$depth < 100} {incr depth} {
    if {$net eq "NULL"} {
      return [list open "" $inverted]
    }
    set found [drivers $net]
    if {[llength $found] != 1} {
      return [list [expr {[llength $found] ? "several" : "open"}] $net $inverted]
    }
    lassign [lindex $found 0] kind object
    if {$kind eq "port"} {
      return [list port $object $inverted]
    }
    set instance [$object getInst]
    set inputs [signal_pins $instance INPUT]
    set master [[$instance getMaster] getName]
    if {![matches $master $patterns] || [llength $inputs] != 1} {
      return [list pin $object $inverted]
    }
    if {[matches $master $::inverters]} {
      incr inverted
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list long "" $inverted]
}

proc describe_head {head} {
  lassign $head kind object
  switch $kind {
    port {return "port [$object getName]"}
    pin {return "[[$object getInst] getName]/[[$object getMTerm] getName] ([[[$object getInst] getMaster] getName])"}
    open {return [expr {$object eq "" ? "an open pin" : "an undriven net"}]}
    several {return "net [$object getName] with several drivers"}
    long {return "a chain of more than 100 cells"}
  }
}

# forward from a net through matching single-input cells to a scan data pin or an output port
proc reaches_scan_data {net patterns} {
  set nets [list $net]
  for {set depth 0} {$depth < 100 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {OUTPUT INOUT}} {
          return 1
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set instance [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD" && [[$instance getMaster] findMTerm SCE] ne "NULL"} {
          return 1
        }
        set outputs [signal_pins $instance OUTPUT]
        if {[matches [[$instance getMaster] getName] $patterns] && [llength $outputs] == 1 && [[lindex $outputs 0] getNet] ne "NULL"} {
          lappend next [[lindex $outputs 0] getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

proc pin_net {instance pin} {
  set iterm [$instance findITerm $pin]
  if {$iterm eq "NULL"} {
    return NULL
  }
  $iterm getNet
}

# spare instances outside the plan
foreach instance [$block getInsts] {
  if {[string match spare_* [$instance getName]] && ![dict exists $planned [$instance getName]]} {
    fault [$instance getName] "not in the plan"
  }
}

# each planned cell: whole, in place, connected
set leaves {}
dict for {cell entry} $planned {
  lassign $entry group clock kind master x y orientation
  set instance [$block findInst $cell]
  if {$instance eq "NULL"} {
    fault $cell missing
    continue
  }
  set found_master [[$instance getMaster] getName]
  if {$found_master ne $master} {
    fault $cell "master $found_master, planned $master"
    continue
  }
  lassign [$instance getLocation] found_x found_y
  if {$found_x != $x || $found_y != $y || [$instance getOrient] ne $orientation} {
    fault $cell "at ($found_x, $found_y) [$instance getOrient], planned ($x, $y) $orientation"
  }
  if {[$instance getPlacementStatus] ni {FIRM LOCKED}} {
    fault $cell "placement status [$instance getPlacementStatus], not fixed"
  }
  if {![$instance isDoNotTouch]} {
    fault $cell "not dont_touch"
  }
  set tie_nets [dict get $groups $group tie_nets]

  if {$kind in {tiehi tielo}} {
    set output [lindex [signal_pins $instance OUTPUT] 0]
    set net [$output getNet]
    if {$net eq "NULL"} {
      fault $cell "output open"
      continue
    }
    if {[$net getName] ne "${cell}_net"} {
      fault $cell "output on [$net getName], planned ${cell}_net"
    }
    if {![$net isDoNotTouch]} {
      fault $cell "net [$net getName] not dont_touch"
    }
    if {[llength [$net getBTerms]]} {
      fault $cell "net [$net getName] reaches a port"
    }
    set loads 0
    foreach iterm [$net getITerms] {
      set load_name [[$iterm getInst] getName]
      if {$load_name eq $cell} continue
      if {![$iterm isInputSignal] || ![dict exists $planned $load_name] || [lindex [dict get $planned $load_name] 0] ne $group} {
        fault $cell "net [$net getName] reaches $load_name/[[$iterm getMTerm] getName], not an input of its group's spares"
      }
      incr loads
    }
    if {$loads > $tie_fanout} {
      fault $cell "$loads loads, more than $tie_fanout"
    }
    continue
  }

  if {$kind ne "flop" && [dict exists $used $cell]} {
    continue
  }
  if {$kind ne "flop"} {
    foreach iterm [signal_pins $instance INPUT] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ni $tie_nets} {
        fault $cell "[[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "open" : "on [$net getName]"}], not on its group's tie nets"
      }
    }
    foreach iterm [signal_pins $instance OUTPUT] {
      if {[$iterm getNet] ne "NULL"} {
        fault $cell "output [[$iterm getMTerm] getName] on [[$iterm getNet] getName], planned open"
      }
    }
    continue
  }

  # flops; a used one keeps its clock leaf and its place in the scan chain
  if {![dict exists $used $cell]} {
    set net [pin_net $instance RESET_B]
    if {$net eq "NULL" || [$net getName] ne [dict get $groups $group tiehi_net]} {
      fault $cell "RESET_B not on [dict get $groups $group tiehi_net]"
    }
    set net [pin_net $instance D]
    if {$net eq "NULL" || [$net getName] ni $tie_nets} {
      fault $cell "D not on its group's tie nets"
    }
  }
  if {[pin_net $instance Q_N] ne "NULL"} {
    fault $cell "Q_N on [[pin_net $instance Q_N] getName], planned open"
  }

  # repair may buffer the enable with inverter pairs
  set head [chain_head [pin_net $instance SCE] [concat $scan_path_cells $inverters]]
  if {[lindex $head 0] ne "port" || [[lindex $head 1] getName] ne $enable_port || [lindex $head 2] % 2} {
    fault $cell "SCE reaches [describe_head $head] through [lindex $head 2] inverters, not port $enable_port through buffers or inverter pairs"
  }

  set net [pin_net $instance CLK]
  set found {}
  if {$net ne "NULL"} {
    set found [drivers $net]
  }
  lassign [lindex $found 0] driver_kind driver
  if {[llength $found] != 1 || $driver_kind ne "pin" || ![matches [[[$driver getInst] getMaster] getName] $buffers]} {
    fault $cell "CLK not on a leaf net of a clock-tree buffer"
  } else {
    set head [chain_head $net $clock_path_cells]
    if {[lindex $head 0] ne "port" || [[lindex $head 1] getName] ne $clock} {
      fault $cell "CLK reaches [describe_head $head], not port $clock through buffers and inverters"
    }
    lassign [centre $instance] flop_x flop_y
    lassign [centre [$driver getInst]] leaf_x leaf_y
    lappend leaves [list $cell $clock [[$driver getInst] getName] [expr {abs($flop_x - $leaf_x) + abs($flop_y - $leaf_y)}]]
  }

  set head [chain_head [pin_net $instance SCD] $scan_path_cells]
  lassign $head head_kind head_object
  set from_flop [expr {$head_kind eq "pin" && [[$head_object getMTerm] getName] in {Q Q_N}
    && [[[$head_object getInst] getMaster] findMTerm SCE] ne "NULL"}]
  if {!$from_flop && $head_kind ne "port"} {
    fault $cell "SCD driven by [describe_head $head], not a scan flop, a port or a buffer from one"
  }
  set net [pin_net $instance Q]
  if {$net eq "NULL" || ![reaches_scan_data $net $scan_path_cells]} {
    fault $cell "Q reaches no scan data pin or scan output"
  }
}

# standard cells as the utilization check counts them, and their centres for the distances
set centres_file [file rootname $report_file].centres.tsv
set centres [open $centres_file w]
set cell_area 0.0
set spare_area 0.0
set spare_count 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set type [$master getType]
  if {[$master isBlock] || ![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP}} continue
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  set cell_area [expr {$cell_area + $area}]
  set name [$instance getName]
  set kind -
  if {[dict exists $planned $name]} {
    set kind [expr {[dict exists $used $name] ? "-" : [lindex [dict get $planned $name] 2]}]
    set spare_area [expr {$spare_area + $area}]
    incr spare_count
    if {$kind in {tiehi tielo}} continue
  }
  puts $centres [join [list $kind {*}[centre $instance] $name] \t]
}
close $centres

set line [format "%s %s: %d groups, %d cells (%d planned), %.1f um2, %.2f%% of %.1f um2 of standard cells" \
  $level $layout [dict size $groups] $spare_count [dict size $planned] $spare_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
puts "spares: $line"
puts $report $line
if {[dict size $used]} {
  set counts {}
  foreach cell [dict keys $used] {
    if {[dict exists $planned $cell]} {
      dict incr counts [lindex [dict get $planned $cell] 2]
    }
  }
  set line [format "%s %s: %d spare cells used by the change list (%s): %s" $level $layout [dict size $used] \
    [join [lmap {kind count} $counts {string cat "$count $kind"}] ", "] [join [lsort [dict keys $used]] " "]]
  puts "spares: $line"
  puts $report $line
}

# distance from every other cell to the nearest spare of each kind
puts $report "\nkind\tspares\tfarthest_um\tcell\tx_um\ty_um"
set here [file dirname [file normalize [info script]]]
if {[catch {exec python3 $here/spare_census.py $centres_file --kinds [join [dict keys $group_cells] ,]} rows]} {
  fault distances $rows
} else {
  set figures {}
  set worst {}
  foreach row [split $rows \n] {
    puts $report $row
    lassign [split $row \t] kind count distance name x y
    lappend figures "$kind $distance"
    if {![llength $worst] || $distance > [lindex $worst 0]} {
      set worst [list $distance $name $x $y]
    }
  }
  puts [format "spares: %s %s: farthest cell from a spare of each kind, Manhattan in um: %s; farthest of all %s at (%.1f, %.1f)" \
    $level $layout [join $figures ", "] {*}[lrange $worst 1 end]]
}

# each flop's clock leaf driver
puts $report "\nflop\tclock\tleaf_driver\tdistance_um"
set longest {}
foreach leaf $leaves {
  lassign $leaf cell clock driver distance
  puts $report [format "%s\t%s\t%s\t%.1f" $cell $clock $driver $distance]
  if {![llength $longest] || $distance > [lindex $longest 3]} {
    set longest $leaf
  }
}
if {[llength $leaves]} {
  set total 0.0
  foreach leaf $leaves {
    set total [expr {$total + [lindex $leaf 3]}]
  }
  puts [format "spares: %s %s: %d flops on clock leaves, %.1f um mean to the leaf driver, %.1f um longest (%s from %s)" \
    $level $layout [llength $leaves] [expr {$total / [llength $leaves]}] [lindex $longest 3] [lindex $longest 0] [lindex $longest 2]]
}

finish
