set root [file dirname [file dirname [file normalize [info script]]]]
foreach library [glob $root/flow/lib/*.tcl] {
  source $library
}
source $root/scripts/clock_arrivals.tcl

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set partitions $::env(FLAT_PARTITIONS)
set check $::env(FLAT_CHECK)
set name [dict get [list slack "flat timing: $corner $mode" clocks "flat clock: $corner"] $check]

foreach lef $::env(FLAT_LEF) {
  read_lef $lef
}
foreach library $::env(FLAT_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}

# the hierarchy stays, so that each partition's parasitics can be read under its instance
link_design -hier $::env(FLAT_TOP)

# with the partitions' timing views in place of their netlists there are no partition wires to read
proc read_parasitics {} {
  read_spef $::env(FLAT_TOP_SPEF)
  if {$::env(FLAT_PARTITION_SPEF) eq ""} {
    return
  }
  foreach partition $::env(FLAT_PARTITIONS) {
    read_spef -path $partition $::env(FLAT_PARTITION_SPEF)
  }
}

proc in_partition {pin partitions} {
  foreach partition $partitions {
    if {[string match $partition/* $pin]} {
      return 1
    }
  }
  return 0
}

# The top's sign-off times each partition as a macro, and the mean clock
# arrival that its port budgets count from leaves macros out. The flat run
# leaves the partitions' registers out of that mean too, so that a port path
# has the same budget in both timings; where the partitions' registers lie
# against the top's own is the flat clock check's figure.
proc count_top_registers_only {command code result operation} {
  if {[file tail [lindex $command end]] ne "sdc.tcl"} {
    return
  }
  if {[info commands ::clock_arrival::sinks] eq ""} {
    error "[lindex $command end]: no register list to count the mean clock arrival from"
  }
  if {[info commands ::clock_arrival::all_sinks] ne ""} {
    rename ::clock_arrival::all_sinks {}
  }
  rename ::clock_arrival::sinks ::clock_arrival::all_sinks
  proc ::clock_arrival::sinks {clock} {
    set found {}
    dict for {corner pins} [all_sinks $clock] {
      dict set found $corner [dict filter $pins script {pin time} {
        expr {![in_partition [get_full_name $pin] $::env(FLAT_PARTITIONS)]}
      }]
    }
    return $found
  }
}
trace add execution source leave count_top_registers_only

# port budgets count from the registers' mean clock arrival, so the parasitics are read before the constraints,
# and again after them, since a load that the constraints set is timed wrongly until then
read_parasitics
set ::clock_tree_built 1
read_constraints $::env(FLAT_SDC)
read_parasitics

set out [open $::env(FLAT_REPORT) w]
proc say {text} {
  puts $::out $text
  puts $text
}

# a driver without parasitics is a gap only where its net has loads, unlike the memories' unused read ports
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set loaded {}
foreach line [split $annotation \n] {
  set pin_name [string trim $line]
  if {$pin_name eq "" || [string match Found* $pin_name]} continue
  incr unannotated
  set net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]]
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    lappend loaded $pin_name
  }
}
set partial 0
regexp {Found (\d+) partially} $annotation -> partial
say "$name: $unannotated drivers without parasitics, [llength $loaded] of them with loads, $partial in part"
foreach pin_name [lrange $loaded 0 9] {
  say "$name: no parasitics on the loaded net of $pin_name"
}
if {[llength $loaded] || $partial} {
  say "$name: parasitics missing"
  close $out
  exit 1
}

# the partitions' registers against the top's own
if {$check eq "clocks"} {
  set sinks [clock_sinks]
  set top_sinks [dict filter $sinks script {pin entry} {expr {![in_partition $pin $partitions]}}]
  foreach clock [lmap clock [all_clocks] {get_name $clock}] {
    set all [sink_arrivals $sinks $clock register]
    if {![llength $all]} continue
    say "$name $clock all registers: [arrival_figures $all]"
    set top [sink_arrivals $top_sinks $clock register]
    if {![llength $top]} continue
    set top_mean [mean $top]
    say "$name $clock top registers: [arrival_figures $top]"
    foreach partition $partitions {
      set own [sink_arrivals $sinks $clock register $partition/*]
      if {![llength $own]} continue
      say [format "%s %s %s registers: %s, %+.3f ns on the top's mean" \
        $name $clock $partition [arrival_figures $own] [expr {[mean $own] - $top_mean}]]
    }
  }
  set missing [clock_pins_without_arrival $sinks]
  foreach pin [lrange $missing 0 9] {
    say "$name: no clock arrives at $pin"
  }
  if {[llength $missing]} {
    say "$name: [llength $missing] register clock pins without a clock arrival"
    close $out
    exit 1
  }
  say "$name: every register clock pin has an arrival"
  close $out
  exit 0
}

set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
say [format "%s: setup wns %.3f ns tns %.3f ns, hold wns %.3f ns tns %.3f ns" $name $setup_wns $setup_tns $hold_wns $hold_tns]
# worst paths by origin
proc worst_slack_or_none {side args} {
  set slacks [lmap path [find_timing_paths {*}$args -path_delay $side -group_path_count 1] {get_property $path slack}]
  if {![llength $slacks]} {
    return none
  }
  format %.3f [tcl::mathfunc::min {*}$slacks]
}
foreach {origin objects} [list ports [all_inputs -no_clocks] registers [all_registers -clock_pins]] {
  say "$name: from $origin: setup wns [worst_slack_or_none max -from $objects] ns, hold wns [worst_slack_or_none min -from $objects] ns"
}

# the paths that the top's sign-off times through the partitions' views, in
# three groups: those between registers across a partition's pins, those
# between a port and a partition's pins, and those between the top's own registers
proc worst_slack_of {side args} {
  set slacks [lmap path [find_timing_paths {*}$args -path_delay $side -group_path_count 1] {get_property $path slack}]
  if {![llength $slacks]} {
    error "no path found for $args"
  }
  format %.3f [tcl::mathfunc::min {*}$slacks]
}
set boundary [get_pins -of_objects [get_cells $partitions]]
set top_registers {}
set top_data_pins {}
foreach pin [all_registers -clock_pins] {
  if {![in_partition [get_full_name $pin] $partitions]} {
    lappend top_registers $pin
  }
}
foreach pin [all_registers -data_pins] {
  if {![in_partition [get_full_name $pin] $partitions]} {
    lappend top_data_pins $pin
  }
}
set across [list -from [all_registers -clock_pins] -through $boundary -to [all_registers -data_pins]]
set own [list -from $top_registers -to $top_data_pins]
say "$name: paths across partition pins: setup wns [worst_slack_of max {*}$across] ns, hold wns [worst_slack_of min {*}$across] ns"
foreach {direction through} [list to [list -through $boundary -to [all_outputs]] from [list -from [all_inputs -no_clocks] -through $boundary]] {
  say "$name: paths $direction ports across partition pins: setup wns [worst_slack_or_none max {*}$through] ns, hold wns [worst_slack_or_none min {*}$through] ns"
}
say "$name: paths between the top's registers: setup wns [worst_slack_of max {*}$own] ns, hold wns [worst_slack_of min {*}$own] ns"

if {$setup_wns >= 0 && $hold_wns >= 0} {
  say "$name: no negative slack"
  close $out
  exit 0
}
say "$name: negative slack, endpoints in [file tail $::env(FLAT_REPORT)]"
close $out
foreach side {max min} {
  report_checks -path_delay $side -slack_max 0 -group_path_count 20 -format end >> $::env(FLAT_REPORT)
  report_checks -path_delay $side -slack_max 0 -fields {slew cap fanout} -digits 3 >> $::env(FLAT_REPORT)
}
exit 1
