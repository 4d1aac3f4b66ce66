set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/clock_arrivals.tcl

set partitions $::env(MARGIN_PARTITIONS)
set path_count $::env(MARGIN_PATHS)

foreach lef $::env(MARGIN_LEF) {
  read_lef $lef
}
foreach library $::env(MARGIN_LIBERTY) {
  read_liberty $library
}

# the top's layout with the partitions' timing views, or the routed netlists of every level
set flat [expr {$::env(MARGIN_DEF) eq ""}]
if {$flat} {
  foreach netlist $::env(MARGIN_NETLISTS) {
    read_verilog $netlist
  }
  link_design -hier $::env(MARGIN_TOP)
} else {
  read_def $::env(MARGIN_DEF)
}

proc read_parasitics {} {
  read_spef $::env(MARGIN_TOP_SPEF)
  if {!$::flat} {
    return
  }
  foreach partition $::env(MARGIN_PARTITIONS) {
    read_spef -path $partition $::env(MARGIN_PARTITION_SPEF)
  }
}

proc in_partition {name} {
  foreach partition $::partitions {
    if {[string match $partition/* $name]} {
      return 1
    }
  }
  return 0
}

# Port budgets count from the mean clock arrival of the top's own registers, as
# in the top's sign-off, so the partitions' registers are taken out of the
# mean-arrival helper's register list once the constraints have loaded it.
proc count_top_registers_only {command code result operation} {
  if {[file tail [lindex $command end]] ne "sdc.tcl" || [info commands ::clock_arrival::sinks] eq ""} {
    return
  }
  if {[info commands ::clock_arrival::all_sinks] ne ""} {
    rename ::clock_arrival::all_sinks {}
  }
  rename ::clock_arrival::sinks ::clock_arrival::all_sinks
  proc ::clock_arrival::sinks {clock} {
    set found {}
    dict for {corner pins} [all_sinks $clock] {
      dict set found $corner [dict filter $pins script {pin time} {expr {![in_partition [get_full_name $pin]]}}]
    }
    return $found
  }
}
trace add execution source leave count_top_registers_only

read_parasitics
set ::clock_tree_built 1
read_sdc $::env(MARGIN_SDC)
read_parasitics

# cell places from the top's final layout; partition cells have none here
set places {}
set in [open $::env(MARGIN_PLACEMENT)]
set section ""
while {[gets $in line] >= 0} {
  if {[regexp {^(COMPONENTS|END COMPONENTS)} $line -> section]} continue
  if {$section ne "COMPONENTS"} continue
  if {[regexp {^\s*-\s+(\S+)\s+(\S+).*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $line -> name master x y]} {
    dict set places [string map {\\ {}} $name] [list $master [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
  }
}
close $in

set out [open $::env(MARGIN_REPORT) w]
proc emit {args} {
  puts $::out [join $args \t]
}
proc ns {seconds} {
  format %.6f [expr {$seconds * 1e9}]
}

emit setup_wns [format %.4f [worst_slack -max]]

proc pin_or_port {name} {
  set found [get_pins -quiet $name]
  if {$found eq ""} {
    set found [get_ports $name]
  }
  return $found
}

# launch and capture clock arrivals at the two registers, as the report expands them
proc clock_delays {end} {
  set start [get_full_name [$end startpoint]]
  set finish [get_full_name [$end endpoint]]
  with_output_to_variable text [list report_checks -path_delay max -through [pin_or_port $start] -to [pin_or_port $finish] \
    -format full_clock_expanded -digits 6]
  if {![regexp {slack} $text]} {
    error "margin paths: no report of $start to $finish"
  }
  set start_owner [pin_owner $start]
  set end_owner [pin_owner $finish]
  set launch ""
  set capture ""
  set edge 0.0
  set section launch
  foreach line [split $text \n] {
    if {[string match "*data arrival time*" $line]} {
      set section capture
      continue
    }
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[\^v]\s+)?(\S+)} $line -> delay time pin]} continue
    if {$pin eq "clock"} {
      set edge $time
      continue
    }
    if {$section eq "launch" && $launch eq "" && [pin_owner $pin] eq $start_owner} {
      set launch [expr {$time - $edge}]
    }
    if {$section eq "capture" && $capture eq "" && [pin_owner $pin] eq $end_owner} {
      set capture [expr {$time - $edge}]
    }
  }
  # a port, or a path bounded without clock latency, has no register clock on that side
  foreach side {launch capture} {
    if {[set $side] eq ""} {
      set $side 0.0
    }
  }
  list $launch $capture
}

proc pin_owner {name} {
  if {[regexp {^(.*)/[^/]+$} $name -> instance]} {
    return $instance
  }
  return $name
}

proc owner {pin} {
  if {[$pin is_top_level_port]} {
    return [get_full_name $pin]
  }
  get_full_name [$pin instance]
}

proc place_of {instance} {
  if {[dict exists $::places $instance]} {
    return [dict get $::places $instance]
  }
  return {}
}

# The first point is the startpoint's output, reached from its clock pin through
# the cell; an increment into another instance's pin is a wire.
proc report_path {set rank end} {
  lassign [clock_delays $end] launch capture
  set points [$end points]
  set time [ns [[lindex $points 0] arrival]]
  set cells [expr {$time - $launch}]
  set wires 0.0
  set length 0.0
  set previous [owner [[lindex $points 0] pin]]
  set cell_list [list $previous]
  foreach point [lrange $points 1 end] {
    set now [ns [$point arrival]]
    set name [owner [$point pin]]
    if {$name eq $previous} {
      set cells [expr {$cells + $now - $time}]
    } else {
      set wires [expr {$wires + $now - $time}]
      set from [place_of $previous]
      set to [place_of $name]
      if {[llength $from] && [llength $to]} {
        set length [expr {$length + abs([lindex $to 1] - [lindex $from 1]) + abs([lindex $to 2] - [lindex $from 2])}]
      }
      lappend cell_list $name
    }
    set time $now
    set previous $name
  }
  emit path $set $rank [ns [$end slack]] [get_full_name [$end startpoint]] [get_full_name [$end endpoint]] \
    [format %.4f $cells] [format %.4f $wires] [format %.4f $launch] [format %.4f $capture] \
    [ns [$end check_crpr]] [ns [$end margin]] [format %.1f $length] [llength $cell_list]
  foreach name $cell_list {
    set place [place_of $name]
    if {![llength $place]} {
      set place [list [expr {[in_partition $name] ? "partition" : "port"}] - -]
    }
    emit cell $set $rank $name {*}$place
  }
}

# worst paths of the whole chip and between the top's own registers
set top_clock_pins {}
set top_data_pins {}
foreach pin [all_registers -clock_pins] {
  if {![in_partition [get_full_name $pin]]} {
    lappend top_clock_pins $pin
  }
}
foreach pin [all_registers -data_pins] {
  if {![in_partition [get_full_name $pin]]} {
    lappend top_data_pins $pin
  }
}
set rank 0
foreach end [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
  report_path all [incr rank] $end
}
set rank 0
foreach end [find_timing_paths -path_delay max -from $top_clock_pins -to $top_data_pins \
  -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack] {
  report_path own [incr rank] $end
}

# the same startpoints and endpoints as another run's worst paths
if {[info exists ::env(MARGIN_AGAIN)] && $::env(MARGIN_AGAIN) ne ""} {
  set in [open $::env(MARGIN_AGAIN)]
  set rank 0
  while {[gets $in line] >= 0} {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "path"} continue
    lassign $fields - set - - start finish
    set ends [find_timing_paths -path_delay max -through [pin_or_port $start] -to [pin_or_port $finish]]
    if {![llength $ends]} {
      error "margin paths: no path from $start to $finish"
    }
    report_path again_$set [incr rank] [lindex $ends 0]
  }
  close $in
}

# the rising edge's early and late arrival at a pin, in the pin's own transition, since the tree inverts
proc early_late {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp {\(pix_clk \^\) r (\S+):(\S+) f (\S+):(\S+)} $text -> rise_early rise_late fall_early fall_late]} {
    return {}
  }
  foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
    if {[string is double -strict $early] && [string is double -strict $late]} {
      return [list $early $late]
    }
  }
  return {}
}

# the top's registers' clock arrivals, early, late and midway
set early {}
set late {}
set middle {}
foreach pin [all_registers -rise_clock pix_clk -clock_pins] {
  set name [get_full_name $pin]
  if {[in_partition $name]} continue
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} continue
  set arrival [early_late $pin]
  if {![llength $arrival]} continue
  lappend early [lindex $arrival 0]
  lappend late [lindex $arrival 1]
  lappend middle [mean $arrival]
  emit register $name {*}$arrival
}
foreach {kind values} [list early $early late $late middle $middle] {
  emit clock top_registers $kind [llength $values] [format %.4f [tcl::mathfunc::min {*}$values]] \
    [format %.4f [mean $values]] [format %.4f [tcl::mathfunc::max {*}$values]] \
    [format %.4f [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}

# every clock buffer of the top's tree, and the net that reaches each partition's clock pin
foreach cell [get_cells clk*] {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set arrival [early_late $pin]
    if {[llength $arrival]} {
      emit tree [get_full_name $pin] [get_property $cell ref_name] {*}$arrival
    }
  }
}
foreach partition $partitions {
  set pin [get_pins $partition/pix_clk]
  set net [get_nets -of_objects $pin]
  with_output_to_variable text [list report_net -digits 6 $net]
  foreach line [split $text \n] {
    if {[regexp {^\s*(Pin|Wire|Total) capacitance:\s*(\S+)} $line -> kind value]} {
      emit partition_net $partition [get_full_name $net] $kind $value
    }
  }
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set input [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
    emit partition_driver $partition [get_full_name $driver] [get_property $cell ref_name] \
      {*}[early_late $input] {*}[early_late $driver]
  }
  emit partition_pin $partition {*}[early_late $pin]
}
close $out
puts "margin paths: [file tail $::env(MARGIN_REPORT)] written"
