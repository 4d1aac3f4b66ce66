set here [file dirname [file normalize [info script]]]
foreach library [glob $here/../lib/*.tcl] {
  source $library
}
source $here/setup.tcl

load_stage floorplan

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $units}]
set core_y0 [expr {double([$core yMin]) / $units}]
set core_width [expr {double([$core dx]) / $units}]
set strip_top [expr {double([[[$block findInst [lindex $partitions 0]] getBBox] yMin]) / $units - [lindex $partition_halo 1]}]

# each fifo memory's span along the strip, the middle of the rows above it, and its pins' middle
set fifo_spans {}
dict for {role plan} $fifo_memories {
  set memory [$block findInst [instance_matching $memory_master [dict get $plan pattern]]]
  lassign [box_of $memory] x0 y0 x1 y1
  set pins_x {}
  foreach iterm [$memory getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    lappend pins_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
  }
  set above [expr {double($y1) / $units + $fifo_halo}]
  dict set fifo_spans $role [list [expr {double($x0) / $units}] [expr {double($x1) / $units}] \
    [expr {($above + $strip_top) / 2}] [expr {([tcl::mathfunc::min {*}$pins_x] + [tcl::mathfunc::max {*}$pins_x]) / 2}]]
}

set groups {}
set columns [expr {max(1, round($core_width / $spare_pitch))}]
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {$core_x0 + ($column + 0.5) * $core_width / $columns}]
  set y [expr {($core_y0 + $strip_top) / 2}]
  dict for {role span} $fifo_spans {
    lassign $span x0 x1 above
    if {$x >= $x0 && $x <= $x1} {
      set y $above
    }
  }
  lappend groups [build_spare_group [llength $groups] $x $y $spare_clock $scan_enable $max_fanout]
}
dict for {role span} $fifo_spans {
  lassign $span x0 x1 above pins_x
  lappend groups [build_spare_group [llength $groups] $pins_x $above $spare_clock $scan_enable $max_fanout]
}
lappend groups [build_spare_group [llength $groups] [dict get $spare_bus_group x] [dict get $spare_bus_group y] \
  [dict get $spare_bus_group clock] $scan_enable $max_fanout]

global_connect
write_spare_plan $groups $::env(FLOW_RESULTS)/reports/spares.plan.tsv
puts "spares: [llength $groups] groups, [llength [spare_instances]] cells"
save_stage spares
