set here [file dirname [file normalize [info script]]]
foreach library [glob $here/lib/*.tcl] {
  source $library
}
source $::env(FLOW_SETUP)
source $here/../scripts/extraction.tcl
source $here/../scripts/kit_manifest.tcl

# The kit update bans the drive-1 scan flip-flops and the two shortest delay
# cells and raises Metal1 to Metal5 capacitance by 12%. The frozen layout keeps
# its outline, pins, macros and grid: each banned cell takes its drive-2 twin
# in place, the row is legalized, and the routed repair then works on the
# derived libraries and extraction rules, which FLOW_PLATFORM and the
# FLOW_LIBERTY variables name for this stage.

set reports $::env(FLOW_RESULTS)/reports
file mkdir $reports
lassign [read_manifest $::env(KIT_MANIFEST)] banned sources
set_dont_use $banned

define_corners {*}$corners
read_db $::env(KIT_ECO_DB)
foreach corner $corners {
  foreach library $::env(FLOW_LIBERTY_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}
set block [ord::get_db_block]

proc standard_cells {} {
  set cells {}
  foreach instance [[ord::get_db_block] getInsts] {
    set master [$instance getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    dict set cells [$instance getName] [$master getName]
  }
  return $cells
}
set frozen [standard_cells]

# one for one, each banned cell to its drive-2 twin; a banned cell without one must be absent
proc instances_of {master} {
  llength [lmap instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] getName] ne $master} continue
    set instance
  }]
}
set twins {}
foreach master $banned {
  set twin [regsub {_1$} $master _2]
  if {$twin ne $master && [[ord::get_db] findMaster $twin] ne "NULL"} {
    dict set twins $master $twin
  } elseif {[instances_of $master]} {
    error "$master has no drive-2 twin and [instances_of $master] instances"
  }
}
set swapped 0
set pins_before [net_pins]
global_route -start_incremental
foreach instance [$block getInsts] {
  set master [[$instance getMaster] getName]
  if {[dict exists $twins $master]} {
    $instance swapMaster [[ord::get_db] findMaster [dict get $twins $master]]
    incr swapped
  }
}
remove_fillers
detailed_placement
set moved 0
dict for {name pins} [net_pins] {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr moved
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/kit_swap.drc.rpt -verbose 1
global_connect
puts "kit eco: $swapped banned cells swapped, $moved nets routed again"

set ::clock_tree_built 1
set_mode func
set_timing_context $::env(FLOW_SDC_FUNC)
set_mode shift
read_constraints $::env(FLOW_SDC_SHIFT)
annotate_scenes $corners $reports/kit_swap_parasitics
set_mode func
set_routing_layers -signal $signal_layers -clock $clock_layers
set_routing_adjustments $routing_adjustments
report_stage_timing kit_swap
report_stage_figures kit_swap
append_figure kit_swap banned_cells_swapped $swapped
append_figure kit_swap nets_routed_again $moved
append_figure kit_swap router_violations [count_violations $reports/kit_swap.drc.rpt]
report_electrical kit_swap

lassign [routed_repair] rounds left
filler_placement $fill_cells
global_connect
check_placement
check_supplies 0
save_stage kit_eco
write_final_views $design $fill_cells

# instances changed beyond the swaps: added, removed or resized
set after [standard_cells]
set changed 0
dict for {name master} $after {
  if {![dict exists $frozen $name]} {
    incr changed
  } elseif {[dict get $frozen $name] ne $master && ![dict exists $twins [dict get $frozen $name]]} {
    incr changed
  }
}
dict for {name master} $frozen {
  if {![dict exists $after $name]} {
    incr changed
  }
}
annotate_scenes $corners $reports/kit_eco_parasitics
read_constraints_after_tree
report_stage_timing kit_eco
report_stage_figures kit_eco
append_figure kit_eco rounds $rounds
append_figure kit_eco electrical_violations $left
append_figure kit_eco instances_frozen [dict size $frozen]
append_figure kit_eco instances_changed_by_repair $changed
append_figure kit_eco repair_share [format %.4f [expr {double($changed) / [dict size $frozen]}]]
