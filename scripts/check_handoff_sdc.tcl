set root [file dirname [file dirname [file normalize [info script]]]]
foreach library [glob $root/flow/lib/*.tcl] {
  source $library
}

set sdc $::env(HANDOFF_SDC)
set check $::env(HANDOFF_CHECK)
set name "handoff sdc: [file tail $sdc]"
set failures 0
proc fail {text} {
  global name failures
  puts "$name: $text"
  incr failures
}

# a hand-off file must stand alone: no file read in, no helper's folder named,
# and every port delay a number
if {$check eq "standalone"} {
  set in [open $sdc]
  set text [read $in]
  close $in
  foreach line [regexp -all -inline -line {^[^#]*(?:^|[;\[])\s*source\M.*$} $text] {
    fail "sources a file: [string trim $line]"
  }
  foreach folder $::env(HANDOFF_TOOL_DIRS) {
    if {[string first $folder $text] >= 0} {
      fail "names $folder"
    }
  }
  set delays 0
  foreach {line value} [regexp -all -inline -line {^set_(?:input|output)_delay\s+(\S+).*$} $text] {
    if {![string is double -strict $value]} {
      fail "port delay not a number: $line"
    }
    incr delays
  }
  if {$delays == 0} {
    fail "no port delay"
  }
  puts "$name: $delays port delays"
}

set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
foreach lef $::env(HANDOFF_LEF) {
  read_lef $lef
}
foreach corner $corners {
  foreach library $::env(HANDOFF_LIBERTY_$corner) {
    read_liberty -corner $corner $library
  }
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)

proc read_parasitics {} {
  foreach corner $::corners {
    read_spef -corner $corner [format $::env(HANDOFF_SPEF) $corner]
  }
}

# the project's constraints take their port budgets from the routed clock
# tree; the hand-off file must give the same without being told so
read_parasitics
if {$check eq "project"} {
  set ::clock_tree_built 1
}
if {[catch {read_constraints $sdc} message]} {
  fail "not read: $message"
}
read_parasitics

set figures {}
foreach corner $corners {
  dict set figures $corner setup [worst_slack -max -scene $corner]
  dict set figures $corner hold [worst_slack -min -scene $corner]
}

if {$check eq "project"} {
  set out [open $::env(HANDOFF_FIGURES) w]
  puts $out $figures
  close $out
  dict for {corner slacks} $figures {
    puts "$name: $corner setup [format %.4f [dict get $slacks setup]] hold [format %.4f [dict get $slacks hold]] ns"
  }
  exit 0
}

# the same worst slacks as the project's constraints, within a picosecond
set in [open $::env(HANDOFF_FIGURES)]
set expected [read $in]
close $in
set tolerance 0.001
foreach corner $corners {
  foreach side {setup hold} {
    if {![dict exists $expected $corner $side]} {
      fail "$corner $side: no figure from the project's constraints"
      continue
    }
    set want [dict get $expected $corner $side]
    set have [dict get $figures $corner $side]
    set line "$corner $side [format %.4f $have] ns, project [format %.4f $want] ns"
    if {abs($want) > 1e6 || abs($have) > 1e6} {
      fail "$line, no constrained path"
    } elseif {abs($have - $want) > $tolerance} {
      fail "$line, differs by more than $tolerance ns"
    } else {
      puts "$name: $line"
    }
  }
}

if {$failures} {
  puts "$name: $failures failures"
  exit 1
}
puts "$name: stands alone and times as the project's constraints"
