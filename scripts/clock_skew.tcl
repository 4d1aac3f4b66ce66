set root [file dirname [file dirname [file normalize [info script]]]]
foreach library [glob $root/flow/lib/*.tcl] {
  source $library
}
source $root/scripts/clock_arrivals.tcl

set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)

read_db $::env(CHECK_DB)
foreach library $::env(CHECK_LIBERTY) {
  read_liberty $library
}
set ::clock_tree_built 1
read_constraints $::env(CHECK_SDC)
source $::env(FLOW_PLATFORM)/setRC.tcl
extract_for_timing

# registers that launch into a memory or capture from it, through at most this many cells of logic
set trace_depth 6

proc is_plain_register {cell} {
  expr {[get_property $cell is_sequential] && ![get_property $cell is_clock_gate] && [sink_kind $cell] eq "register"}
}

proc registers_behind {pin depth} {
  upvar visited visited found found
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} return
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set name [get_full_name $cell]
    if {[dict exists $visited $name]} continue
    dict set visited $name 1
    if {[is_plain_register $cell]} {
      dict set found $name 1
    } elseif {$depth > 0 && ![get_property $cell is_sequential]} {
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        registers_behind $input [expr {$depth - 1}]
      }
    }
  }
}

proc registers_after {pin depth} {
  upvar visited visited found found
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} return
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    set name [get_full_name $cell]
    if {[dict exists $visited $name]} continue
    dict set visited $name 1
    if {[is_plain_register $cell]} {
      dict set found $name 1
    } elseif {$depth > 0 && ![get_property $cell is_sequential]} {
      foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        registers_after $output [expr {$depth - 1}]
      }
    }
  }
}

proc memory_registers {memory depth} {
  set visited [dict create [get_full_name $memory] 1]
  set found {}
  foreach pin [get_pins -of_objects $memory] {
    if {[get_property $pin is_register_clock]} continue
    if {[get_property $pin direction] eq "input"} {
      registers_behind $pin $depth
    } else {
      registers_after $pin $depth
    }
  }
  dict keys $found
}

set sinks [clock_sinks]
set missing [clock_pins_without_arrival $sinks]
set out [open $::env(CHECK_REPORT) w]
proc say {text} {
  puts $::out $text
  puts $text
}

# registers of each clock
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  set registers [sink_arrivals $sinks $clock register]
  if {![llength $registers]} {
    say "clock skew: $level $corner $clock: no registers"
    continue
  }
  set level_mean($clock) [mean $registers]
  say "clock skew: $level $corner $clock registers: [arrival_figures $registers]"
}

# each memory against its own registers, at its latest clock pin
set memories {}
dict for {pin entry} $sinks {
  lassign $entry clock kind arrival
  if {$kind ne "memory"} continue
  set name [get_full_name [get_cells -of_objects [get_pins $pin]]]
  dict set memories $name clock $clock
  dict lappend memories $name arrivals $arrival
}
dict for {name entry} $memories {
  set clock [dict get $entry clock]
  set arrival [tcl::mathfunc::max {*}[dict get $entry arrivals]]
  set own {}
  foreach register [memory_registers [get_cells $name] $trace_depth] {
    foreach pin [get_pins -of_objects [get_cells $register] -filter "is_register_clock == 1"] {
      set pin_name [get_full_name $pin]
      if {[dict exists $sinks $pin_name] && [lindex [dict get $sinks $pin_name] 0] eq $clock} {
        lappend own [lindex [dict get $sinks $pin_name] 2]
      }
    }
  }
  if {![llength $own]} {
    say [format "memory lead: %s %s %s: clock %.3f ns, no registers of %s found within %d cells" \
      $level $corner $name $arrival $clock $trace_depth]
    continue
  }
  say [format "memory lead: %s %s %s: clock %.3f ns, %d own registers at mean %.3f ns, lead %.3f ns, lead on the level's mean %.3f ns" \
    $level $corner $name $arrival [llength $own] [mean $own] [expr {[mean $own] - $arrival}] \
    [expr {$level_mean($clock) - $arrival}]]
}

foreach pin [lrange $missing 0 9] {
  say "clock skew: $level $corner: no clock arrives at $pin"
}
if {[llength $missing]} {
  say "clock skew: $level $corner: [llength $missing] register clock pins without a clock arrival"
  close $out
  exit 1
}
say "clock skew: $level $corner: every register clock pin has an arrival"
close $out
