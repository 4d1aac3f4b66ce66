set here [file dirname [file normalize [info script]]]
source $here/../flow/wdet_top/setup.tcl

read_db $::env(CENSUS_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set step [expr {[info exists ::env(CENSUS_STEP)] ? $::env(CENSUS_STEP) : 100.0}]

proc um {value} {
  expr {double($value) / $::units}
}

# strip and cuts
set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set strip_y0 [um [$core yMin]]
set strip_y1 [um [$core yMax]]
foreach name $partitions {
  set strip_y1 [expr {min($strip_y1, [um [[[$block findInst $name] getBBox] yMin]])}]
}

set routed_nets 0
set gcell 0
foreach net [$block getNets] {
  set guides [$net getGuides]
  if {![llength $guides]} continue
  incr routed_nets
  if {!$gcell} {
    set box [[lindex $guides 0] getBox]
    set gcell [um [expr {min([$box dx], [$box dy])}]]
  }
}
set crossing_source [expr {$routed_nets ? "guides" : "pin boxes"}]
if {!$gcell} {
  set gcell 7.2
}

# a cut lies on a gcell boundary, so that a guide box that spans it carries a wire across
set cuts {}
for {set x [expr {$core_x0 + $step}]} {$x < $core_x1 - $gcell} {set x [expr {$x + $step}]} {
  lappend cuts [expr {round($x / $gcell) * $gcell}]
}
set cut_count [llength $cuts]
puts "census: strip $strip_y0 to $strip_y1 um, $cut_count cuts, crossings from $crossing_source"

# anchors
proc tap_pin_label {pin} {
  switch -regexp -- $pin {
    {^(in_cur|in_prev|out_prev)} {return overlap}
    {^event_} {return event}
    {^cfg_} {return cfg}
    {^scan_} {return scan}
    {^pix_clk$} {return clock}
    {^pix_rst_n$} {return reset}
  }
  return tap_in
}

proc port_label {port} {
  switch -regexp -- $port {
    {^(test|ref)_(pix|valid|line_start)} {return pixel_pin}
    {^evt_} {return evt_pin}
    {^scan_} {return scan}
    {^(pix_clk|hclk)$} {return clock}
    {^(pix_rst_n|hresetn)$} {return reset}
  }
  return ahb
}

proc pin_role {pin} {
  switch -regexp -- $pin {
    {^(CLK|A_CLK|B_CLK|pix_clk)$} {return clock}
    {^(RESET_B|SET_B|pix_rst_n)$} {return reset}
    {^(SCD|SCE|scan_en|scan_mode|scan_in.*)$} {return scan}
  }
  return data
}

set overlap_registers {in_cur_left in_cur_right stage_intensity previous_intensity prev_delay1 prev_delay2 prev_delay3 first_delay last_delay}

# a module register or clock gate carries its module's prefix; every other cell is walked through
proc cell_label {instance} {
  set master [$instance getMaster]
  if {[$master isBlock]} {
    if {[$master getName] eq $::memory_master} {
      return fifo
    }
    return tap
  }
  if {[string match sg13g2_tie* [$master getName]]} {
    return tie
  }
  # the configuration stations stand beside each partition's configuration pins
  if {[regexp {^\\?cfg_station_gen\\?\[[0-9]\\?\]\.u_station\.} [$instance getName]]} {
    return cfg
  }
  if {![regexp {^\\?u_([a-z_]+)\.\\?([A-Za-z_0-9]+)} [$instance getName] -> module register]} {
    return ""
  }
  switch -- $module {
    capture {return capture}
    distributor {return [expr {$register in $::overlap_registers ? "overlap" : "distributor"}]}
    merger {return merger}
    fifo {return fifo}
    loader_bus - loader_pix {return loader}
    settings {return settings}
    ahb {return ahb}
    reset {return reset}
  }
  return other
}

proc anchor {iterm} {
  set label [cell_label [$iterm getInst]]
  set pin [[$iterm getMTerm] getName]
  if {$label eq "tap"} {
    set label [tap_pin_label $pin]
  }
  if {$label eq ""} {
    return ""
  }
  list $label [pin_role $pin]
}

proc signal_iterms {instance direction} {
  set found {}
  foreach iterm [$instance getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {$direction eq "in" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

# named ends behind a net, through drivers that are anonymous gates and buffers
proc sources {net} {
  set key [$net getId]
  if {[info exists ::up($key)]} {
    return $::up($key)
  }
  set ::up($key) {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found [list [port_label [$bterm getName]] data]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set end [anchor $iterm]
    if {$end ne ""} {
      lappend found $end
      continue
    }
    foreach input [signal_iterms [$iterm getInst] in] {
      if {[$input getNet] ne "NULL"} {
        lappend found {*}[sources [$input getNet]]
      }
    }
  }
  set ::up($key) [lsort -unique $found]
}

# named ends ahead of a net, through loads that are anonymous gates and buffers
proc sinks {net} {
  set key [$net getId]
  if {[info exists ::down($key)]} {
    return $::down($key)
  }
  set ::down($key) {}
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      set label [port_label [$bterm getName]]
      lappend found [list $label [expr {$label eq "scan" ? "scan" : "data"}]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set end [anchor $iterm]
    if {$end ne ""} {
      lappend found $end
      continue
    }
    foreach output [signal_iterms [$iterm getInst] out] {
      if {[$output getNet] ne "NULL"} {
        lappend found {*}[sinks [$output getNet]]
      }
    }
  }
  set ::down($key) [lsort -unique $found]
}

proc has {labels args} {
  foreach label $args {
    if {$label in $labels} {
      return 1
    }
  }
  return 0
}

# the first rule that matches gives the class; sinks reached through scan or
# reset pins count only where the net has no data sink
proc classify {net} {
  if {[$net getSigType] eq "CLOCK"} {
    return i
  }
  set from [lsort -unique [lmap end [sources $net] {lindex $end 0}]]
  set roles {}
  set data_sinks {}
  foreach end [sinks $net] {
    lassign $end label role
    dict set roles $role 1
    if {$role eq "data"} {
      lappend data_sinks $label
    }
  }
  set to [lsort -unique $data_sinks]
  if {"tie" in $from} {
    return j
  }
  if {![llength $to]} {
    if {[dict exists $roles clock] || [dict exists $roles reset]} {
      return i
    }
    if {[dict exists $roles scan]} {
      return h
    }
  }
  set all [concat $from $to]
  if {[has $from clock reset] || "reset" in $to || [dict exists $roles reset]} {
    return i
  }
  if {[has $all scan]} {
    return h
  }
  if {[has $from pixel_pin]} {
    return a
  }
  if {[has $from capture] && [has $to distributor overlap]} {
    return b
  }
  if {[has $from distributor] && [has $to tap_in]} {
    return c
  }
  if {[has $all overlap]} {
    return d
  }
  if {[has $from event]} {
    return e
  }
  if {[has $all cfg]} {
    return g
  }
  if {[has $all merger fifo evt_pin]} {
    return f
  }
  if {[has $all settings ahb]} {
    return j
  }
  if {[has $all loader]} {
    return g
  }
  if {[has $all capture distributor]} {
    return b
  }
  return j
}

set classes {a b c d e f g h i j}
foreach class $classes {
  set measured($class) [lrepeat $cut_count 0]
  set spilled($class) [lrepeat $cut_count 0]
  set net_count($class) 0
}
set tied [lrepeat $cut_count 0]
set layers {Metal2 Metal3 Metal4 Metal5 TopMetal1}
foreach layer $layers {
  set wires($layer) [lrepeat $cut_count 0]
}

# a cut on a box's own edge is not inside it
proc cuts_inside {x0 x1} {
  set found {}
  set index 0
  foreach cut $::cuts {
    if {$cut > $x0 + 0.001 && $cut < $x1 - 0.001} {
      lappend found $index
    }
    incr index
  }
  return $found
}

# crossings; a net that crosses a cut only north of the strip was pushed over
# the partitions, whose abstract blocks every layer, and counts as spilled
set gcell_units [expr {round($gcell * $units)}]
if {[info exists ::env(CENSUS_NETS)]} {
  set listing [open $::env(CENSUS_NETS) w]
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set crossed {}
  if {$routed_nets} {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$box dx] <= $gcell_units} continue
      set inside [cuts_inside [um [$box xMin]] [um [$box xMax]]]
      if {[um [expr {([$box yMin] + [$box yMax]) / 2}]] >= $strip_y1} {
        foreach index $inside {
          if {![dict exists $crossed $index]} {
            dict set crossed $index over
          }
        }
        continue
      }
      set layer [[$guide getLayer] getName]
      foreach index $inside {
        dict set crossed $index strip
        if {[info exists wires($layer)]} {
          lset wires($layer) $index [expr {[lindex $wires($layer) $index] + 1}]
        }
      }
    }
  } else {
    set box [$net getTermBBox]
    if {[um [$box yMin]] < $strip_y1} {
      foreach index [cuts_inside [um [$box xMin]] [um [$box xMax]]] {
        dict set crossed $index strip
      }
    }
  }
  if {![dict size $crossed]} continue
  set class [classify $net]
  incr net_count($class)
  set constant [expr {{tie data} in [sources $net]}]
  dict for {index where} $crossed {
    if {$where eq "over"} {
      lset spilled($class) $index [expr {[lindex $spilled($class) $index] + 1}]
      continue
    }
    lset measured($class) $index [expr {[lindex $measured($class) $index] + 1}]
    if {$constant} {
      lset tied $index [expr {[lindex $tied $index] + 1}]
    }
  }
  if {[info exists listing]} {
    puts $listing [list [$net getName] $class [dict size $crossed] [sources $net] [sinks $net]]
  }
}
if {[info exists listing]} {
  close $listing
}

# fixed ends of each logical signal
proc port_x {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set box [$bterm getBBox]
  um [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc pin_x {instance pin} {
  set iterm [[$::block findInst $instance] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "no pin $instance/$pin"
  }
  set box [$iterm getBBox]
  um [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc taps_x {pin} {
  lmap tap $::partitions {pin_x $tap $pin}
}

set memory_of {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] ne $memory_master} continue
  dict set memory_of [expr {[string match *high_memory* [$instance getName]] ? "high" : "low"}] [$instance getName]
}

proc memory_x {bit pin} {
  set memory [dict get $::memory_of [expr {$bit < 32 ? "low" : "high"}]]
  pin_x $memory "$pin\[[expr {$bit % 32}]\]"
}

proc both_memories_x {pin} {
  lmap side {low high} {pin_x [dict get $::memory_of $side] $pin}
}

set signals {}

# pixel path: bus bit 8b + 2t + c is bit b of tap t, channel c
set control_x [lmap port {test_valid test_line_start ref_valid ref_line_start} {port_x $port}]
for {set bit 0} {$bit < 80} {incr bit} {
  set tap [lindex $partitions [expr {($bit >> 1) & 3}]]
  set pin "[expr {$bit & 1}]\[[expr {$bit >> 3}]\]"
  lappend signals [list abc [list [port_x "test_pix\[$bit\]"] [pin_x $tap in_test$pin]]]
  lappend signals [list abc [list [port_x "ref_pix\[$bit\]"] [pin_x $tap in_ref$pin]]]
}
set broadcast {in_valid in_line_start}
foreach {bus width} {in_group 10 in_line_tag 2 in_rows_valid 2} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend broadcast "$bus\[$bit\]"
  }
}
foreach pin $broadcast {
  lappend signals [list abc [concat $control_x [taps_x $pin]]]
}

# overlap: each tap's intensity is taken as formed at its own reference pins,
# which its twenty reference bits reach in any case
set intensity_users {
  0 {{0 in_cur_left} {1 in_cur_left} {3 in_cur_right}}
  1 {{2 in_cur_left} {0 in_cur_right}}
  2 {{3 in_cur_left} {1 in_cur_right}}
  3 {{0 in_cur_left} {2 in_cur_right} {3 in_cur_right}}
}
set previous_users {
  0 {{0 in_prev_left} {1 in_prev_left} {3 in_prev_right}}
  1 {{2 in_prev_left} {0 in_prev_right}}
  2 {{3 in_prev_left} {1 in_prev_right}}
  3 {{0 in_prev_left} {2 in_prev_right} {3 in_prev_right}}
}
dict for {source users} $intensity_users {
  set tap [lindex $partitions $source]
  set reference_x {}
  for {set bit 0} {$bit < 10} {incr bit} {
    lappend reference_x [pin_x $tap "in_ref0\[$bit\]"] [pin_x $tap "in_ref1\[$bit\]"]
  }
  for {set bit 0} {$bit < 8} {incr bit} {
    set ends $reference_x
    foreach user $users {
      lassign $user index bus
      lappend ends [pin_x [lindex $partitions $index] "$bus\[$bit\]"]
    }
    lappend signals [list d $ends]
  }
}
dict for {source users} $previous_users {
  for {set bit 0} {$bit < 16} {incr bit} {
    set ends [list [pin_x [lindex $partitions $source] "out_prev\[$bit\]"]]
    foreach user $users {
      lassign $user index bus
      lappend ends [pin_x [lindex $partitions $index] "$bus\[$bit\]"]
    }
    lappend signals [list d $ends]
  }
}

# events: each tap field lands in one bit of the merged word, which the fifo memories store
set fields {event_flags 4 0 event_region 4 8 event_class 8 12 event_score 16 20 event_group 10 38 event_line_tag 2 48}
foreach {field width offset} $fields {
  for {set bit 0} {$bit < $width} {incr bit} {
    set merged [expr {$offset + $bit}]
    lappend signals [list e [concat [taps_x "$field\[$bit\]"] [memory_x $merged B_DIN]]]
  }
}
lappend signals [list e [concat [taps_x event_valid] [both_memories_x B_MEN]]]
for {set bit 0} {$bit < 64} {incr bit} {
  if {$bit in {5 6 7}} continue
  lappend signals [list f [list [memory_x $bit B_DIN] [memory_x $bit A_DOUT] [port_x "evt_data\[$bit\]"]]]
}
foreach pin {A_MEN B_MEN} {
  lappend signals [list f [both_memories_x $pin]]
}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend signals [list f [both_memories_x "A_ADDR\[$bit\]"]]
  lappend signals [list f [both_memories_x "B_ADDR\[$bit\]"]]
}
foreach port {evt_valid evt_ready} {
  lappend signals [list f [concat [port_x $port] [both_memories_x A_MEN]]]
}

# configuration: every tap's registers sit beside its cfg pins on one shared
# bus as wide as the bus pins, each tap decoding its own address
set cfg_x [taps_x cfg_write]
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] ni {POWER GROUND} && [port_label $name] eq "ahb"} {
    lappend signals [list g [concat [port_x $name] $cfg_x]]
  }
}
foreach port {hclk hresetn} {
  lappend signals [list i [concat [port_x $port] $cfg_x]]
}

# the same registers on a bus as wide as the partition's pins: write address
# and data to all taps, read data back on one chained bus, request and
# acknowledge to each tap
set bus_x [lmap port {haddr[0] haddr[11] hwdata[0] hwdata[31]} {port_x $port}]
set shared {cfg_write}
for {set bit 0} {$bit < 9} {incr bit} {
  lappend shared "cfg_addr\[$bit\]"
}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend shared "cfg_wdata\[$bit\]" "cfg_rdata\[$bit\]"
}
foreach pin $shared {
  lappend signals [list g_wide [concat $bus_x [taps_x $pin]]]
}
foreach tap $partitions {
  foreach pin {cfg_req cfg_ack} {
    lappend signals [list g_wide [concat $bus_x [pin_x $tap $pin]]]
  }
}

# scan: the partitions' chains run between the west pins and each partition
set index 0
foreach tap $partitions {
  for {set bit 0} {$bit < 4} {incr bit} {
    set port [expr {4 * $index + $bit}]
    lappend signals [list h [list [port_x "scan_in\[$port\]"] [pin_x $tap "scan_in\[$bit\]"]]]
    lappend signals [list h [list [port_x "scan_out\[$port\]"] [pin_x $tap "scan_out\[$bit\]"]]]
  }
  incr index
}
foreach port {scan_en scan_mode} {
  lappend signals [list h [concat [port_x $port] [taps_x $port]]]
}

lappend signals [list i [concat [port_x pix_clk] [taps_x pix_clk] [both_memories_x A_CLK]]]
lappend signals [list i [concat [port_x pix_rst_n] [taps_x pix_rst_n]]]

foreach group {abc d e f g h i j g_wide} {
  set least($group) [lrepeat $cut_count 0]
}
foreach signal $signals {
  lassign $signal group ends
  set low [tcl::mathfunc::min {*}$ends]
  set high [tcl::mathfunc::max {*}$ends]
  foreach index [cuts_inside $low $high] {
    lset least($group) $index [expr {[lindex $least($group) $index] + 1}]
  }
}

# horizontal tracks in the strip at each cut, less memory obstructions and
# power wires, then the router's layer adjustment
proc blocked {boxes y half_width spacing} {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if {$y > $y0 - $half_width - $spacing && $y < $y1 + $half_width + $spacing} {
      return 1
    }
  }
  return 0
}

set obstacles {Metal3 {} Metal5 {}}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] ne $memory_master} continue
  set box [$instance getBBox]
  dict lappend obstacles Metal3 [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] eq "NULL"} continue
      set layer [[$box getTechLayer] getName]
      if {![dict exists $obstacles $layer] || [um [$box yMin]] > $strip_y1} continue
      dict lappend obstacles $layer [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
}

set tech [[ord::get_db] getTech]
foreach layer {Metal3 Metal5} {
  set tech_layer [$tech findLayer $layer]
  set half_width [um [expr {[$tech_layer getWidth] / 2}]]
  set spacing [um [$tech_layer getSpacing]]
  set tracks {}
  foreach y [[$block findTrackGrid $tech_layer] getGridY] {
    set y [um $y]
    if {$y > $strip_y0 && $y < $strip_y1} {
      lappend tracks $y
    }
  }
  set free($layer) {}
  foreach cut $cuts {
    set here {}
    foreach box [dict get $obstacles $layer] {
      if {$cut > [lindex $box 0] && $cut < [lindex $box 2]} {
        lappend here $box
      }
    }
    set count 0
    foreach y $tracks {
      if {![blocked $here $y $half_width $spacing]} {
        incr count
      }
    }
    lappend free($layer) $count
  }
  set share [expr {[dict exists $routing_adjustments $layer] ? [dict get $routing_adjustments $layer] : 0}]
  set capacity($layer) [lmap count $free($layer) {expr {int(floor($count * (1 - $share)))}}]
}

# the router's own capacity, from the gcell edges that its congestion report lists
set reported {}
if {[info exists ::env(CENSUS_CONGESTION)]} {
  set in [open $::env(CENSUS_CONGESTION)]
  set text [read $in]
  close $in
  foreach {match edge_capacity usage x0 y0 x1 y1} [regexp -all -inline \
      {Horizontal congestion\s+srcs:[^\n]*\n\s+comment: capacity:(\d+) usage:(\d+) congestion:\d+\s+bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} $text] {
    if {($y0 + $y1) / 2 >= $strip_y1} continue
    set index [lsearch -exact -real $cuts [expr {round($x1 / $gcell) * $gcell}]]
    if {$index < 0} continue
    dict incr reported "$index rows"
    dict incr reported "$index capacity" $edge_capacity
    dict incr reported "$index usage" $usage
  }
}
set strip_rows [expr {int(ceil($strip_y1 / $gcell))}]

# report
set out [open $::env(CENSUS_REPORT) w]
puts $out "# crossings from $crossing_source; strip $strip_y0 to $strip_y1 um; gcell $gcell um, $strip_rows gcell rows"
set header {cut_um}
foreach class $classes {
  lappend header $class
}
lappend header nets
foreach class $classes {
  lappend header spilled_$class
}
lappend header spilled
foreach group {abc d e f g h i j} {
  lappend header least_$group
}
lappend header least least_g_wide tied
foreach layer $layers {
  lappend header wires_$layer
}
lappend header tracks_Metal3 tracks_Metal5 capacity_Metal3 capacity_Metal5 capacity router_rows router_capacity router_usage
puts $out [join $header \t]
for {set index 0} {$index < $cut_count} {incr index} {
  set row [list [format %.1f [lindex $cuts $index]]]
  set total 0
  foreach class $classes {
    lappend row [lindex $measured($class) $index]
    incr total [lindex $measured($class) $index]
  }
  lappend row $total
  set total 0
  foreach class $classes {
    lappend row [lindex $spilled($class) $index]
    incr total [lindex $spilled($class) $index]
  }
  lappend row $total
  set total 0
  foreach group {abc d e f g h i j} {
    lappend row [lindex $least($group) $index]
    incr total [lindex $least($group) $index]
  }
  lappend row $total [lindex $least(g_wide) $index] [lindex $tied $index]
  foreach layer $layers {
    lappend row [lindex $wires($layer) $index]
  }
  lappend row [lindex $free(Metal3) $index] [lindex $free(Metal5) $index]
  lappend row [lindex $capacity(Metal3) $index] [lindex $capacity(Metal5) $index]
  lappend row [expr {[lindex $capacity(Metal3) $index] + [lindex $capacity(Metal5) $index]}]
  foreach field {rows capacity usage} {
    lappend row [expr {[dict exists $reported "$index $field"] ? [dict get $reported "$index $field"] : 0}]
  }
  puts $out [join $row \t]
}
close $out

foreach class $classes {
  puts "census: class $class, $net_count($class) nets cross at least one cut"
}
puts "census: [llength $signals] logical signals with fixed ends"
