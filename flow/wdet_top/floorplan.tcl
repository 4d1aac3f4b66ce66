set here [file dirname [file normalize [info script]]]
foreach library [glob $here/../lib/*.tcl] {
  source $library
}
source $here/setup.tcl

load_netlist $::env(FLOW_NETLIST) $design
set_timing_context $::env(FLOW_SDC_FUNC)

set db [ord::get_db]
set site [[lindex [$db getLibs] 0] findSite CoreSite]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set site_width [expr {double([$site getWidth]) / $units}]
set row_height [expr {double([$site getHeight]) / $units}]
set memory [$db findMaster $memory_master]
set memory_width [expr {double([$memory getWidth]) / $units}]
set memory_height [expr {double([$memory getHeight]) / $units}]
set partition [$db findMaster $partition_master]
set partition_width [expr {double([$partition getWidth]) / $units}]
set partition_height [expr {double([$partition getHeight]) / $units}]

# partitions in a row across the north, the strip below them sized from the measured area
lassign [cell_area_with_scan $memory_master] cell_area macro_area
set pitch [expr {$partition_width + $channel_width}]
set core_width [expr {ceil(($partition_inset + 4 * $partition_width + 3 * $channel_width) / $site_width) * $site_width}]
set channel_area [expr {3 * $channel_width * $partition_height}]
set strip_height [expr {(($cell_area + $macro_area) / $core_utilization - $channel_area) / $core_width}]
set strip_least [expr {$memory_height + $fifo_halo + $strip_rows_above_memories * $row_height}]
set margin_x [expr {ceil($core_space / $site_width) * $site_width}]
set margin_y [expr {ceil($core_space / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set strip_most [expr {$die_area_goal / $die_width - 2 * $margin_y - $partition_height}]
set strip_rows [expr {min(round($strip_height / $row_height), int(floor($strip_most / $row_height)))}]
if {$strip_rows * $row_height < $strip_least} {
  error "floorplan: a strip of $strip_rows rows within the die-area goal leaves no room for the fifo memories"
}
set strip_height [expr {$strip_rows * $row_height}]
set core_height [expr {$strip_height + $partition_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_routing_tracks

set block [ord::get_db_block]
set partition_x {}
set index 0
foreach name $partitions {
  set x [expr {$core_x0 + $partition_inset + $index * $pitch}]
  place_fixed_macro $name $x [expr {$core_y1 - $partition_height}] [dict get $partition_orientations $name] $partition_halo
  dict set partition_x $name $x
  incr index
}

# The keep-out beside and above each memory ends on a whole site and row, so
# that no site next to it is cut: a cut site beside the east memory left 11
# banned cells without a whole free site for their twins.
dict for {role plan} $fifo_memories {
  set name [instance_matching $memory_master [dict get $plan pattern]]
  set top [expr {$core_y0 + ceil(($memory_height + $fifo_halo) / $row_height) * $row_height}]
  set halo_top [expr {$top - $core_y0 - $memory_height}]
  if {[dict get $plan side] eq "west"} {
    set x [expr {$core_x0 + $west_memory_inset}]
    set right [expr {$core_x0 + ceil(($x + $memory_width + $fifo_halo - $core_x0) / $site_width) * $site_width}]
    set halo [list 0 0 [expr {$right - $x - $memory_width}] $halo_top]
  } else {
    set x [expr {$core_x1 - $memory_width}]
    set left [expr {$core_x0 + floor(($x - $fifo_halo - $core_x0) / $site_width) * $site_width}]
    set halo [list [expr {$x - $left}] 0 0 $halo_top]
  }
  place_fixed_macro $name $x $core_y0 MX $halo

  # cut_rows keeps rows that only the keep-out above the memory reaches, so a blockage closes them
  set box [[$block findInst $name] getBBox]
  lassign [lmap side $halo {expr {round($side * $units)}}] left_reach - right_reach top_reach
  odb::dbBlockage_create $block [expr {max([$box xMin] - $left_reach, [[$block getCoreArea] xMin])}] [$box yMin] \
    [expr {min([$box xMax] + $right_reach, [[$block getCoreArea] xMax])}] [expr {[$box yMax] + $top_reach}]
}
cut_rows
fail_on_faults "macro placement" [macro_placement_faults]

# the column west of the west memory stays free of cells
set core [$block getCoreArea]
odb::dbBlockage_create $block [$core xMin] [$core yMin] [expr {[$core xMin] + round($west_memory_inset * $units)}] \
  [expr {round(($core_y0 + $strip_height) * $units)}]

set swapped [swap_scan_flops $scan_enable]
puts "scan: $swapped flops swapped to their scan twins"

source $here/pins.tcl
source $here/pdn.tcl
check_supplies 1

file mkdir $::env(FLOW_RESULTS)/reports
set report [open $::env(FLOW_RESULTS)/reports/floorplan.rpt w]
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "strip_um [format %.2f $strip_height]"
puts $report "core_um [format {%.2f x %.2f} $core_width $core_height]"
puts $report "die_um [format {%.2f x %.2f} [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]"
puts $report "utilization [format %.3f [expr {($cell_area + $macro_area) / ($core_width * $core_height - 4 * $partition_width * $partition_height)}]]"
close $report

save_stage floorplan
