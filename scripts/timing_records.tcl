set path_count $::env(RECORD_PATHS)
set tolerance $::env(RECORD_TOLERANCE_NS)

foreach library $::env(RECORD_LIBERTY) {
  read_liberty $library
}
read_db $::env(RECORD_DB)

# port budgets count from the registers' mean clock arrival, so the wires are read before the constraints
# and again after them, as in the sign-off's own session
read_spef $::env(RECORD_SPEF)
set ::clock_tree_built 1
read_sdc $::env(RECORD_SDC)
read_spef $::env(RECORD_SPEF)

set out [open $::env(RECORD_OUT) w]
proc emit {args} {
  puts $::out [join $args \t]
}

proc ns {seconds} {
  format %.4f [expr {$seconds * 1e9}]
}

proc find_pin_or_port {name} {
  set found [get_pins -quiet $name]
  if {$found eq ""} {
    set found [get_ports -quiet $name]
  }
  if {$found eq ""} {
    error "timing records: $name is neither a pin nor a port of the layout"
  }
  return $found
}

# sign-off's worst endpoints
set endpoints {max {} min {}}
set in [open $::env(RECORD_SIGNOFF_TABLE)]
while {[gets $in line] >= 0} {
  set fields [split $line \t]
  if {[lindex $fields 0] ne "slack"} continue
  lassign $fields - side role port slack endpoint startpoint
  dict lappend endpoints $side [list $slack $endpoint $startpoint $role]
}
close $in

# The report shows every pin of the path with its increment. An increment into a pin of another
# instance than the previous pin's is a wire, one between two pins of one instance is the cell.
proc path_terms {text side startpoint endpoint} {
  set terms [dict create cells 0.0 wires 0.0 launch "" capture "" crpr 0.0 uncertainty 0.0 check 0.0 external 0.0 slack "" limit ""]
  set start_owner [lindex [split $startpoint /] 0]
  set end_owner [lindex [split $endpoint /] 0]
  set section launch
  set edge 0.0
  set pin_time 0.0
  set previous ""
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> value]} {
      dict set terms slack $value
      continue
    }
    if {[regexp {data arrival time} $line]} {
      set section capture
      continue
    }
    if {![regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(?:[\^v]\s+)?(.*)$} $line -> delay time description]} continue
    set description [string trim $description]
    if {[regexp {^clock \S+ \((rise|fall) edge\)} $description]} {
      set edge $time
      set pin_time $time
      continue
    }
    switch -glob -- $description {
      "clock source latency" {
        continue
      }
      "max_delay" -
      "min_delay" {
        dict set terms limit [string map {_ " "} $description]
        continue
      }
      "clock network delay*" {
        dict set terms $section [expr {$time - $edge}]
        continue
      }
      "input external delay" -
      "output external delay" {
        # a port's budget counts from the clock at its reference register, which the lines above reach
        dict set terms external [expr {abs($delay)}]
        if {[dict get $terms $section] eq ""} {
          dict set terms $section [expr {$pin_time - $edge}]
        }
        continue
      }
      "clock uncertainty" {
        dict set terms uncertainty [expr {abs($delay)}]
        continue
      }
      "clock reconvergence pessimism" {
        dict set terms crpr $delay
        continue
      }
      "library *" {
        # what the check takes from the slack; a partition's timing view may give a negative setup time
        dict set terms check [expr {$side eq "max" ? -$delay : $delay}]
        continue
      }
    }
    set pin [lindex $description 0]
    set owner [lindex [split $pin /] 0]
    set pin_time $time
    if {$section eq "capture"} {
      if {$owner eq $end_owner && [dict get $terms capture] eq ""} {
        dict set terms capture [expr {$time - $edge}]
      }
      continue
    }
    if {$previous eq ""} {
      if {$owner eq $start_owner} {
        # the launch clock reaches the startpoint here, and the data path begins
        if {[dict get $terms launch] eq ""} {
          dict set terms launch [expr {$time - $edge}]
        }
        set previous $owner
      }
      continue
    }
    if {$owner eq $previous} {
      dict set terms cells [expr {[dict get $terms cells] + $delay}]
    } else {
      dict set terms wires [expr {[dict get $terms wires] + $delay}]
    }
    set previous $owner
  }
  foreach key {launch capture} {
    if {[dict get $terms $key] eq ""} {
      dict set terms $key 0.0
    }
  }
  return $terms
}

# The skew is what the clocks take from the slack: a late launch or an early capture for setup, the
# reverse for hold, each less the pessimism that the common part of the tree gives back. The label
# names the term that takes most from the slack; for hold the data path gives the slack, so only the
# clocks, the check and the uncertainty take from it.
proc dominant {side terms} {
  if {$side eq "max"} {
    set skew [expr {[dict get $terms launch] - [dict get $terms capture] - [dict get $terms crpr]}]
    set candidates [list "cell delay" [dict get $terms cells] "wire delay" [dict get $terms wires] \
      "port budget" [dict get $terms external]]
  } else {
    set skew [expr {[dict get $terms capture] - [dict get $terms launch] + [dict get $terms crpr]}]
    set candidates {}
  }
  lappend candidates "clock skew" $skew "check time" [dict get $terms check] "uncertainty" [dict get $terms uncertainty]
  set best ""
  set best_value -1e9
  foreach {name value} $candidates {
    if {$value > $best_value} {
      set best $name
      set best_value $value
    }
  }
  list $best $skew
}

# worst paths at this corner and mode
set worst_difference 0.0
foreach side {max min} {
  set entries [lsort -real -index 0 [dict get $endpoints $side]]
  set rank 0
  foreach entry [lrange $entries 0 [expr {$path_count - 1}]] {
    incr rank
    lassign $entry signoff_slack endpoint startpoint role
    set target [find_pin_or_port $endpoint]
    with_output_to_variable text [list report_checks -to $target -path_delay $side -format full_clock_expanded \
      -fields {input_pins} -digits 6]
    set terms [path_terms $text $side $startpoint $endpoint]
    set own_slack [dict get $terms slack]
    if {$own_slack eq ""} {
      error "timing records: no path to $endpoint ($side)"
    }
    set difference [expr {abs($own_slack - $signoff_slack)}]
    set worst_difference [expr {max($worst_difference, $difference)}]
    lassign [dominant $side $terms] label skew
    if {[dict get $terms limit] ne ""} {
      append role ", [dict get $terms limit]"
    }
    emit path $side $rank $role $signoff_slack $own_slack $startpoint $endpoint \
      [format %.4f [dict get $terms cells]] [format %.4f [dict get $terms wires]] \
      [format %.4f [dict get $terms launch]] [format %.4f [dict get $terms capture]] [format %.4f $skew] \
      [format %.4f [dict get $terms external]] [format %.4f [dict get $terms check]] $label
  }
}
emit agreement [format %.4f $worst_difference]
puts "timing records: $::env(RECORD_NAME): worst paths within [format %.4f $worst_difference] ns of the sign-off"
if {$worst_difference > $tolerance} {
  close $out
  error "timing records: own timing differs from the sign-off's by [format %.4f $worst_difference] ns, more than $tolerance ns"
}

# memories against their own registers

# the rising edge's arrival at a pin, midway between early and late, as the clock skew check takes it
proc rising_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp {\(pix_clk \^\) r (\S+):(\S+)} $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

proc is_plain_register {cell} {
  expr {![get_property $cell is_clock_gate] && ![get_property $cell is_memory] && ![get_property $cell is_macro] \
    && [llength [get_pins -of_objects $cell -filter "is_register_clock == 1"]]}
}

proc register_clock_pin {instance} {
  get_pins -of_objects [get_cells $instance] -filter "is_register_clock == 1"
}

proc worst_slack_of {ends} {
  set worst ""
  foreach end $ends {
    set slack [$end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    return none
  }
  ns $worst
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc record_memories {} {
  set level_arrivals {}
  foreach pin [all_registers -rise_clock pix_clk -clock_pins] {
    if {![is_plain_register [get_cells -of_objects $pin]]} continue
    set value [rising_arrival $pin]
    if {$value ne ""} {
      lappend level_arrivals $value
    }
  }
  set level_mean [mean $level_arrivals]

  foreach memory [get_cells -filter "ref_name == $::env(RECORD_MEMORY)" *] {
    set name [get_full_name $memory]
    set clock_pins [get_pins -of_objects $memory -filter "is_register_clock == 1"]
    set data_pins [get_pins -of_objects $memory -filter "direction == input && is_register_clock == 0"]
    set arrival [tcl::mathfunc::max {*}[lmap pin $clock_pins {rising_arrival $pin}]]

    # A search frees the paths of the one before, so each is read before the next starts. The input
    # paths end at the memory's addresses, enables and write data, the read paths start at its clock pins.
    set registers {}
    set ends [find_timing_paths -to $data_pins -path_delay max -group_path_count 100000 -endpoint_path_count 1]
    set write_setup [worst_slack_of $ends]
    foreach end $ends {
      set start [get_property $end startpoint]
      if {[$start is_top_level_port]} continue
      set instance [get_full_name [$start instance]]
      if {[is_plain_register [get_cells $instance]]} {
        dict set registers $instance 1
      }
    }
    set write_hold [worst_slack_of [find_timing_paths -to $data_pins -path_delay min -group_path_count 100000 -endpoint_path_count 1]]
    set read_setup none
    set read_by_port {}
    foreach clock_pin $clock_pins {
      set ends [find_timing_paths -from $clock_pin -path_delay max -group_path_count 100000 -endpoint_path_count 1]
      set worst [worst_slack_of $ends]
      lappend read_by_port "[string index [get_property $clock_pin lib_pin_name] 0] $worst"
      if {$worst ne "none" && ($read_setup eq "none" || $worst < $read_setup)} {
        set read_setup $worst
      }
      foreach end $ends {
        set pin [$end pin]
        if {[$pin is_top_level_port]} continue
        set instance [get_full_name [$pin instance]]
        if {[is_plain_register [get_cells $instance]]} {
          dict set registers $instance 1
        }
      }
    }
    set read_hold [worst_slack_of [find_timing_paths -from $clock_pins -path_delay min -group_path_count 100000 -endpoint_path_count 1]]

    set own {}
    foreach instance [dict keys $registers] {
      foreach pin [register_clock_pin $instance] {
        set value [rising_arrival $pin]
        if {$value ne ""} {
          lappend own $value
        }
      }
    }
    if {![llength $own]} {
      error "timing records: no register of $name found on its paths"
    }
    set own_mean [mean $own]
    emit memory $name [format %.4f $arrival] [llength $own] [format %.4f $own_mean] [format %.4f [expr {$own_mean - $arrival}]] \
      [format %.4f [expr {$level_mean - $arrival}]] $write_setup $write_hold $read_setup $read_hold [join $read_by_port ,]
  }
}

if {$::env(RECORD_MEMORIES)} {
  record_memories
}
emit end
close $out
