set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/lib/design.tcl

foreach lef $::env(POWER_LEF) {
  read_lef $lef
}
foreach library $::env(POWER_LIBERTY) {
  read_liberty $library
}
foreach netlist $::env(POWER_NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(POWER_TOP)

# each partition's own parasitics under its instance
proc read_parasitics {} {
  read_spef $::env(POWER_TOP_SPEF)
  foreach partition $::env(POWER_PARTITIONS) {
    read_spef -path $partition $::env(POWER_PARTITION_SPEF)
  }
}

# as in the flat timing, the port budgets need the wires, and a load that the constraints set needs them read again
read_parasitics
set ::clock_tree_built 1
read_constraints $::env(POWER_SDC)
read_parasitics

read_saif -scope $::env(POWER_SCOPE) $::env(POWER_SAIF)

# Every connected pin of a cell must take its activity from the simulation.
# The ungated clock tree keeps the clock's own, which is what the simulation
# gives it, one rise and one fall a period.
set pins 0
set clock_pins 0
set missing {}
foreach instance [sta::network_leaf_instances] {
  foreach pin [get_pins -quiet -of_objects $instance] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    incr pins
    set origin [lindex [get_property $pin activity] 2]
    if {$origin eq "clock" && [sta::is_clock $pin]} {
      incr clock_pins
    } elseif {$origin ne "saif"} {
      lappend missing [get_full_name $pin]
    }
  }
}
puts "power: $pins cell pins, $clock_pins of them on the ungated clock tree, [llength $missing] without activity from the simulation"
foreach pin [lrange $missing 0 9] {
  puts "power: no activity on $pin"
}
if {[llength $missing]} {
  exit 1
}

report_power -digits 4

# group as the power report counts it
proc power_group {instance} {
  if {[get_property $instance is_macro] || [get_property $instance is_memory]} {
    return memory
  }
  foreach pin [get_pins -quiet -of_objects $instance -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      return clock
    }
  }
  if {[get_property $instance is_sequential]} {
    return register
  }
  return logic
}

set scene [sta::cmd_scene]
set rows {}
set registers {}
foreach instance [sta::network_leaf_instances] {
  set group [power_group $instance]
  set name [string map {\\ {}} [get_full_name $instance]]
  dict set rows $name [list [get_property $instance ref_name] $group {*}[lrange [sta::instance_power $instance $scene] 0 2]]
  if {$group eq "register"} {
    lappend registers $instance
  }
}

# A register's power with its data and outputs held is what its clock pin
# costs: the second activity file holds every pin of a clocked cell but its
# clock at its level.
read_saif -scope $::env(POWER_SCOPE) $::env(POWER_HELD_SAIF)
set clock_pin_power {}
foreach instance $registers {
  dict set clock_pin_power [string map {\\ {}} [get_full_name $instance]] [lindex [sta::instance_power $instance $scene] 0]
}

set table [open $::env(POWER_TABLE) w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\tclock_pin_internal_w"
dict for {name row} $rows {
  set clock_pin ""
  if {[dict exists $clock_pin_power $name]} {
    set clock_pin [dict get $clock_pin_power $name]
  }
  puts $table [join [list $name {*}$row $clock_pin] \t]
}
close $table
puts "power: [dict size $rows] instances, [llength $registers] registers in $::env(POWER_TABLE)"
