set here [file dirname [file normalize [info script]]]
foreach library [glob $here/../lib/*.tcl] {
  source $library
}
source $here/setup.tcl

load_netlist $::env(FLOW_NETLIST) $design
set_timing_context $::env(FLOW_SDC_FUNC)

# core from the measured area
set site [[lindex [[ord::get_db] getLibs] 0] findSite CoreSite]
set units [[ord::get_db_block] getDbUnitsPerMicron]
set site_width [expr {double([$site getWidth]) / $units}]
set row_height [expr {double([$site getHeight]) / $units}]
set memory [[ord::get_db] findMaster $memory_master]
set memory_width [expr {double([$memory getWidth]) / $units}]
set memory_height [expr {double([$memory getHeight]) / $units}]

lassign [cell_area_with_scan $memory_master] cell_area macro_area
set core_width [expr {ceil(($logic_column_width + $memory_width) / $site_width) * $site_width}]
set core_height [expr {round($frozen_core_height / $row_height) * $row_height}]
set margin_x [expr {ceil($core_space / $site_width) * $site_width}]
set margin_y [expr {ceil($core_space / $row_height) * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
make_routing_tracks

# memory column
set bands [expr {$core_height - 4 * $memory_height - $back_to_back_gap}]
set band_heights [dict map {band share} $band_shares {expr {$share * $bands}}]
set memory_x [expr {$core_x1 - $memory_width}]
set top_y [expr {$core_y1 - $memory_height}]
set bottom_y [expr {$top_y - [dict get $band_heights classifier] - $memory_height}]
set memory_y [dict create \
  line_store_a $top_y \
  line_store_b $bottom_y \
  class_store_a [expr {$bottom_y - $back_to_back_gap - $memory_height}] \
  class_store_b [expr {$bottom_y - $back_to_back_gap - 2 * $memory_height - [dict get $band_heights whitening]}]]
set memory_y [dict map {role y} $memory_y {expr {floor($y / $row_height) * $row_height}}]

dict for {role plan} $memory_stack {
  set name [instance_matching $memory_master [dict get $plan pattern]]
  set orientation [dict get {down R0 up MX} [dict get $plan pins]]
  place_fixed_macro $name $memory_x [dict get $memory_y $role] $orientation [lrepeat 4 $macro_halo]
}
cut_rows
fail_on_faults "macro placement" [macro_placement_faults]

set swapped [swap_scan_flops $scan_enable]
puts "scan: $swapped flops swapped to their scan twins"

source $here/pins.tcl
source $here/pdn.tcl
check_supplies 1

file mkdir $::env(FLOW_RESULTS)/reports
set report [open $::env(FLOW_RESULTS)/reports/floorplan.rpt w]
puts $report "cell_area_um2 [format %.1f $cell_area]"
puts $report "macro_area_um2 [format %.1f $macro_area]"
puts $report "core_um [format {%.2f x %.2f} $core_width $core_height]"
puts $report "die_um [format {%.2f x %.2f} [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]"
puts $report "utilization [format %.3f [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]"
close $report

save_stage floorplan
