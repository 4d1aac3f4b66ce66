proc read_libraries {corner} {
  foreach library $::env(FLOW_LIBERTY_[string toupper $corner]) {
    read_liberty $library
  }
}

proc read_physical_views {} {
  read_lef $::env(FLOW_TECH_LEF)
  foreach lef $::env(FLOW_LEF) {
    read_lef $lef
  }
}

proc load_netlist {netlist top} {
  read_physical_views
  read_libraries slow
  read_verilog $netlist
  link_design $top
}

proc load_stage {stage} {
  read_db $::env(FLOW_RESULTS)/$stage.odb
  read_libraries slow
  pad_cells
}

# cells that a later kit keeps out get room beside them for their twins
proc pad_cells {} {
  if {[info exists ::padded_masters]} {
    set_placement_padding -masters $::padded_masters -right $::padding_sites
  }
}

# Repair mirrors cells in place to shorten their nets, which puts a padded
# cell's free site on the wrong side: the kit update's ECO grows a mirrored
# twin west, and the padding lies east. Padded cells take their row's
# orientation back before each legalization.
proc restore_padded_orientation {} {
  if {![info exists ::padded_masters]} {
    return
  }
  set restored 0
  foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] getName] ni $::padded_masters} continue
    set orientation [dict get {R0 R0 MX MX MY R0 R180 MX} [$instance getOrient]]
    if {$orientation eq [$instance getOrient]} continue
    set box [$instance getBBox]
    set corner [list [$box xMin] [$box yMin]]
    $instance setOrient $orientation
    $instance setLocation {*}$corner
    incr restored
  }
  puts "padded cells turned back to their rows' orientation: $restored"
}

# warnings of unmatched objects become errors, since a constraint that matches nothing is a silent gap
proc read_constraints {sdc} {
  with_output_to_variable messages {read_sdc $sdc}
  puts -nonewline $messages
  set unmatched [regexp -all -line -- {(not found|does nothing)} $messages]
  if {$unmatched} {
    error "$sdc: $unmatched constraints match nothing"
  }
}

proc set_timing_context {sdc} {
  read_constraints $sdc
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  source $::env(FLOW_PLATFORM)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
}

proc save_stage {stage} {
  write_db $::env(FLOW_RESULTS)/$stage.odb
  write_def $::env(FLOW_RESULTS)/$stage.def
}

proc path_cells {path} {
  set cells {}
  foreach point [$path points] {
    set pin [$point pin]
    if {![$pin is_top_level_port]} {
      dict set cells [get_full_name [$pin instance]] 1
    }
  }
  dict keys $cells
}

proc report_path_summary {count file} {
  set out [open $file w]
  puts $out [format "%-8s %-6s %-60s %s" slack depth startpoint endpoint]
  foreach path [find_timing_paths -path_delay max -group_path_count $count -sort_by_slack] {
    set start [$path startpoint]
    set end [$path endpoint]
    set depth [llength [path_cells $path]]
    foreach pin [list $start $end] {
      if {![$pin is_top_level_port]} {
        incr depth -1
      }
    }
    puts $out [format "%-8.3f %-6d %-60s %s" [sta::time_sta_ui [$path slack]] $depth [get_full_name $start] [get_full_name $end]]
  }
  close $out
}

proc report_stage_timing {stage} {
  set file $::env(FLOW_RESULTS)/reports/$stage.timing.rpt
  file mkdir [file dirname $file]
  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  set out [open $file w]
  puts $out "wns [format %.3f $wns]"
  puts $out "tns [format %.3f $tns]"
  close $out
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $file
  report_path_summary 50 $::env(FLOW_RESULTS)/reports/$stage.paths.rpt
  puts "$stage: wns [format %.3f $wns] ns, tns [format %.3f $tns] ns"
}

proc write_constraints_without {sdc command file} {
  set in [open $sdc]
  set out [open $file w]
  foreach line [split [read $in] \n] {
    if {![regexp "^\\s*$command\\M" $line]} {
      puts $out $line
    }
  }
  close $in
  close $out
}
