# Routed repair on the parasitics that sign-off times. The stages before it
# time the nominal extraction with the platform's estimation resistances,
# where the top had met setup by +0.509 ns while the sign-off's maximum RC
# (run t1) missed it by 0.157 ns and missed slew and capacitance limits on
# long nets. A round extracts at the sign-off's corners, repairs setup, hold
# and electrical limits on those parasitics with margins, and routes again
# only the nets whose pins were added, removed or moved.

# every scene on one extraction: func scenes read it by corner, shift scenes by a name of their own
proc annotate_scenes {corners folder} {
  incr ::extractions
  set files [write_corner_parasitics $::env(FLOW_TECH_LEF) $::env(FLOW_PLATFORM)/rcx_patterns.rules $corners $folder]
  dict for {corner file} $files {
    read_spef -corner $corner $file
    read_spef -name rc${::extractions}_$corner $file
    define_shift_scene $corner rc${::extractions}_$corner
  }
}

proc load_routed_stage {stage corners folder} {
  load_stage_corners $stage $corners
  set ::clock_tree_built 1
  set_mode func
  set_timing_context $::env(FLOW_SDC_FUNC)
  set_mode shift
  read_constraints $::env(FLOW_SDC_SHIFT)
  annotate_scenes $corners $folder
  set_mode func
}

# The func constraints hold the scan controls by case analysis, under which the
# timer gives their nets no slew; sign-off still judges those nets' slew (run
# t1: 7 scan-enable pins over), so electrical repair and its report free them.
proc free_scan_controls {} {
  unset_case_analysis [get_ports $::scan_controls]
}

proc hold_scan_controls {} {
  set_case_analysis 0 [get_ports $::scan_controls]
}

# slew and capacitance over the limits, on the parasitics last read
proc report_electrical {stage} {
  set file $::env(FLOW_RESULTS)/reports/$stage.electrical.rpt
  free_scan_controls
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  hold_scan_controls
  set out [open $file w]
  puts -nonewline $out $text
  close $out
  set count [regexp -all -line {\(VIOLATED\)} $text]
  append_figure $stage electrical_violations $count
  return $count
}

# each signal net's pins with their cells' places and masters
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set here {}
    foreach iterm [$net getITerms] {
      set instance [$iterm getInst]
      lappend here [list [$instance getName] [[$iterm getMTerm] getName] [$instance getLocation] \
        [$instance getOrient] [[$instance getMaster] getName]]
    }
    foreach bterm [$net getBTerms] {
      lappend here [$bterm getName]
    }
    dict set pins [$net getName] [lsort $here]
  }
  return $pins
}

# Hold buffers that an earlier stage put on a path that now misses setup stay
# there, since setup repair does not take them out (the top's evt_ready path
# missed by 0.18 ns behind five of them with 0.29 ns of hold slack). Each is
# removed while the hold slack through it, less a buffer's delay, keeps the
# margin.
proc remove_excess_hold_buffers {margin buffer_delay} {
  set removed {}
  while {1} {
    set found ""
    foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq "" || ![string match hold* [get_full_name $cell]]} continue
        if {[get_property $pin slack_min] - $buffer_delay >= $margin} {
          set found [get_full_name $cell]
          break
        }
      }
      if {$found ne ""} break
    }
    if {$found eq ""} break
    remove_buffers $found
    lappend removed $found
  }
  return $removed
}

# One round: repair on the parasitics last read, legalize, route again the
# nets whose pins changed, and extract the new wires for every scene. It
# returns the electrical violations left, with the scan controls free.
proc repair_round {round electrical_margin} {
  global corners setup_margin hold_margin
  set reports $::env(FLOW_RESULTS)/reports
  set pins_before [net_pins]
  global_route -start_incremental
  free_scan_controls
  repair_design -cap_margin $electrical_margin -slew_margin $electrical_margin
  hold_scan_controls
  set removed [remove_excess_hold_buffers $hold_margin $::hold_buffer_delay]
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  restore_padded_orientation
  detailed_placement
  set touched 0
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      set net [[ord::get_db_block] findNet $name]
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
      incr touched
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_round$round.drc.rpt -verbose 1
  global_connect
  annotate_scenes $corners $reports/eco_parasitics_round$round
  report_stage_figures eco_round$round
  append_figure eco_round$round hold_buffers_removed [llength $removed]
  append_figure eco_round$round nets_routed_again $touched
  append_figure eco_round$round router_violations [count_violations $reports/eco_round$round.drc.rpt]
  return [report_electrical eco_round$round]
}

# a round that leaves a violation is followed by one with a wider electrical margin
proc routed_repair {} {
  global corners electrical_margin electrical_margin_step eco_rounds
  set rounds 0
  set margin $electrical_margin
  while {1} {
    incr rounds
    set left [repair_round $rounds $margin]
    set setup [worst_slack -max -scene [lindex $corners 0]]
    set hold [worst_slack -min -scene [lindex $corners end]]
    if {($left == 0 && $setup >= 0 && $hold >= 0) || $rounds == $eco_rounds} {
      break
    }
    incr margin $electrical_margin_step
  }
  list $rounds $left
}
