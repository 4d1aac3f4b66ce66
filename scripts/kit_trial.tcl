set root [file dirname [file dirname [file normalize [info script]]]]
foreach library [glob $root/flow/lib/*.tcl] {
  source $library
}
source $root/flow/wdet_tap/setup.tcl
source $root/scripts/kit_manifest.tcl

set case $::env(KIT_TRIAL_CASE)
set reports $::env(FLOW_RESULTS)/reports
file mkdir $reports

# a copy of a Liberty file with only the named cells, under a library name of its own
proc write_cell_subset {source cells name file} {
  set in [open $source]
  set lines [split [read $in] \n]
  close $in
  set out [open $file w]
  set depth 0
  set skip 0
  foreach line $lines {
    if {$depth == 0 && [regexp {^\s*library\s*\(} $line]} {
      set line "library ($name) \{"
    }
    if {$depth == 1 && [regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> cell]} {
      set skip [expr {$cell ni $cells}]
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {!$skip} {
      puts $out $line
    } elseif {$depth == 1} {
      set skip 0
    }
  }
  close $out
}

# every library with a derived namesake is replaced by it, and the banned cells, which the frozen netlist
# still holds, are read alone from the installed file that the namesake was made from
proc derived_libraries {libraries kit banned sources out_dir} {
  set result {}
  foreach library $libraries {
    set name lib/[file tail $library]
    if {![dict exists $sources $name]} {
      lappend result $library
      continue
    }
    set subset $out_dir/banned_[file tail $library]
    write_cell_subset [dict get $sources $name] $banned [file rootname [file tail $library]]_banned $subset
    lappend result $kit/$name $subset
  }
  return $result
}

proc count_masters {masters} {
  set counts [dict create]
  foreach master $masters {
    dict set counts $master 0
  }
  foreach instance [[ord::get_db_block] getInsts] {
    set master [[$instance getMaster] getName]
    if {[dict exists $counts $master]} {
      dict incr counts $master
    }
  }
  return $counts
}

proc count_netlist_masters {file masters} {
  set in [open $file]
  set text [read $in]
  close $in
  set counts [dict create]
  foreach master $masters {
    dict set counts $master [regexp -all -line "^\\s*$master\\s" $text]
  }
  return $counts
}

proc read_figures {file} {
  set figures {}
  set in [open $file]
  foreach line [split [read $in] \n] {
    set pattern {^(\S+)\s+setup_wns\s+(\S+)\s+setup_tns\s+(\S+)\s+hold_wns\s+(\S+)\s+hold_tns\s+(\S+)}
    if {[regexp $pattern $line -> scene setup_wns setup_tns hold_wns hold_tns]} {
      dict set figures $scene [dict create setup_wns $setup_wns setup_tns $setup_tns hold_wns $hold_wns hold_tns $hold_tns]
    }
  }
  close $in
  return $figures
}

# slack lost is the baseline's slack less this case's, so a loss is positive
proc write_change {baseline current file} {
  set out [open $file w]
  puts $out [format "%-12s %-10s %10s %10s %10s" scene figure before after lost]
  dict for {scene figures} $current {
    dict for {figure after} $figures {
      set before [dict get $baseline $scene $figure]
      puts $out [format "%-12s %-10s %10.3f %10.3f %10.3f" $scene $figure $before $after [expr {$before - $after}]]
    }
  }
  close $out
}

lassign [read_manifest $::env(KIT_TRIAL_MANIFEST)] banned sources
set kit [file dirname $::env(KIT_TRIAL_MANIFEST)]

# the flow's timing procedures take each corner's libraries from the environment
if {$::env(KIT_TRIAL_LIBRARIES) eq "derived"} {
  foreach corner $corners {
    set variable FLOW_LIBERTY_[string toupper $corner]
    set ::env($variable) [derived_libraries $::env($variable) $kit $banned $sources $::env(FLOW_RESULTS)]
  }
}

define_corners {*}$corners
read_db $::env(KIT_TRIAL_DB)
foreach corner $corners {
  foreach library $::env(FLOW_LIBERTY_[string toupper $corner]) {
    read_liberty -corner $corner $library
  }
}

# banned instances
set out [open $reports/banned.rpt w]
puts $out [format "%-24s %8s %s" master count source]
dict for {master count} [count_masters $banned] {
  puts $out [format "%-24s %8d %s" $master $count [file tail $::env(KIT_TRIAL_DB)]]
}
foreach netlist $::env(KIT_TRIAL_NETLISTS) {
  dict for {master count} [count_netlist_masters $netlist [list {*}$banned $design]] {
    if {$master eq $design && !$count} continue
    puts $out [format "%-24s %8d %s" $master $count [file tail $netlist]]
  }
}
close $out

# timing as the final stage reports it
set ::clock_tree_built 1
set_timing_modes $corners
extract_for_timing
report_stage_timing $case
report_stage_figures $case
report_checks -path_delay min -scenes fast -group_path_count 5 -sort_by_slack -digits 3 > $reports/$case.hold.rpt

if {$::env(KIT_TRIAL_BASELINE) ne ""} {
  write_change [read_figures $::env(KIT_TRIAL_BASELINE)] [read_figures $reports/$case.figures.rpt] $reports/$case.change.rpt
}
