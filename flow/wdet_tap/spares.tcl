set here [file dirname [file normalize [info script]]]
foreach library [glob $here/../lib/*.tcl] {
  source $library
}
source $here/setup.tcl

load_stage floorplan

# a regular grid over the core; a point on a memory takes the nearest free place within the reach, or no group
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $units}]
set core_y0 [expr {double([$core yMin]) / $units}]
set core_width [expr {double([$core dx]) / $units}]
set core_height [expr {double([$core dy]) / $units}]
set columns [expr {max(1, round($core_width / $spare_pitch))}]
set rows [expr {max(1, round($core_height / $spare_pitch))}]

set groups {}
for {set row 0} {$row < $rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * $core_width / $columns}]
    set y [expr {$core_y0 + ($row + 0.5) * $core_height / $rows}]
    set group [build_spare_group [llength $groups] $x $y $spare_clock $scan_enable $max_fanout 0]
    if {$group ne ""} {
      lappend groups $group
    }
  }
}
global_connect
write_spare_plan $groups $::env(FLOW_RESULTS)/reports/spares.plan.tsv
puts "spares: [llength $groups] groups, [llength [spare_instances]] cells"
save_stage spares
