# midway between the early and the late arrival of the clock's triggering edge at a pin; empty where it does not arrive
# the register's own transition is taken, rising or falling, so that a tree that inverts the clock is read alike
proc edge_arrival {pin clock edge} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  set mark [dict get {rise {\^} fall v} $edge]
  set pattern [string cat {\(} $clock { } $mark {\) r (\S+):(\S+) f (\S+):(\S+)}]
  if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} {
    return ""
  }
  foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
    if {[string is double -strict $early] && [string is double -strict $late]} {
      return [expr {($early + $late) / 2}]
    }
  }
  return ""
}

proc sink_kind {cell} {
  if {[get_property $cell is_memory] || [get_property $cell is_macro]} {
    return memory
  }
  return register
}

# {pin_name {clock kind arrival}} for every register clock pin that a clock reaches; kind is register or memory
proc clock_sinks {} {
  set sinks {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach edge {rise fall} {
      foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
        set arrival [edge_arrival $pin $name $edge]
        if {$arrival eq ""} continue
        set kind [sink_kind [get_cells -of_objects $pin]]
        dict set sinks [get_full_name $pin] [list $name $kind $arrival]
      }
    }
  }
  return $sinks
}

# register clock pins with no clock arrival at all
proc clock_pins_without_arrival {sinks} {
  set missing {}
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    if {![dict exists $sinks $name]} {
      lappend missing $name
    }
  }
  return $missing
}

# arrivals of one clock and kind, optionally only those whose pin matches a pattern
proc sink_arrivals {sinks clock kind {pattern *}} {
  set arrivals {}
  dict for {pin entry} $sinks {
    lassign $entry sink_clock sink_kind arrival
    if {$sink_clock eq $clock && $sink_kind eq $kind && [string match $pattern $pin]} {
      lappend arrivals $arrival
    }
  }
  return $arrivals
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# count, earliest, mean, latest and spread
proc arrival_figures {arrivals} {
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  format "%d pins, insertion delay %.3f to %.3f ns, mean %.3f ns, skew %.3f ns" \
    [llength $arrivals] $low $high [mean $arrivals] [expr {$high - $low}]
}
