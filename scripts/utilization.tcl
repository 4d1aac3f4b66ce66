set level $::env(CHECK_LEVEL)
set stage $::env(CHECK_STAGE)
set target $::env(UTILIZATION_TARGET)
set tolerance $::env(UTILIZATION_TOLERANCE)
set judged $::env(UTILIZATION_JUDGED)

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc area_um2 {x0 y0 x1 y1} {
  expr {double(max(0, $x1 - $x0)) * double(max(0, $y1 - $y0)) / $::units / $::units}
}

set core [$block getCoreArea]
lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] core_x0 core_y0 core_x1 core_y1
set core_area [area_um2 $core_x0 $core_y0 $core_x1 $core_y1]

# fill, decap and tap cells are left out; antenna diodes and tie cells count
set cell_area 0.0
set cell_count 0
set memory_area 0.0
set memory_count 0
set partition_area 0.0
set partition_count 0
set left_out 0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  set type [$master getType]
  set box [$instance getBBox]
  set area [area_um2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$master isBlock]} {
    if {[$master getName] eq $::env(CHECK_MEMORY)} {
      set memory_area [expr {$memory_area + $area}]
      incr memory_count
    } elseif {[$master getName] in $::env(CHECK_PARTITION_MASTERS)} {
      # only the part of a partition inside the core comes off the core
      set partition_area [expr {$partition_area + [area_um2 \
        [expr {max([$box xMin], $core_x0)}] [expr {max([$box yMin], $core_y0)}] \
        [expr {min([$box xMax], $core_x1)}] [expr {min([$box yMax], $core_y1)}]]}]
      incr partition_count
    } else {
      error "utilization: [$instance getName] is a block of unknown kind, [$master getName]"
    }
  } elseif {[string match CORE* $type] && $type ni {CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  } else {
    incr left_out
  }
}

set free_core [expr {$core_area - $partition_area}]
set utilization [expr {($cell_area + $memory_area) / $free_core}]
set low [expr {$target - $tolerance}]
set high [expr {$target + $tolerance}]
set figures [format "%.3f: %d cells %.0f um2, %d memories %.0f um2, core %.0f um2 less %d partitions %.0f um2, %d fill, decap and tap cells left out" \
  $utilization $cell_count $cell_area $memory_count $memory_area $core_area $partition_count $partition_area $left_out]

if {!$judged} {
  puts "utilization: $level $stage $figures"
  exit 0
}
if {$utilization < $low || $utilization > $high} {
  puts [format "utilization: %s %s %s, outside %.2f to %.2f" $level $stage $figures $low $high]
  exit 1
}
puts [format "utilization: %s %s %s, within %.2f to %.2f" $level $stage $figures $low $high]
