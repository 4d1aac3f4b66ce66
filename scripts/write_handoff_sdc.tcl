set root [file dirname [file dirname [file normalize [info script]]]]
foreach library [glob $root/flow/lib/*.tcl] {
  source $library
}

set corners $::env(HANDOFF_CORNERS)
define_corners {*}$corners
read_db $::env(HANDOFF_DB)
foreach corner $corners {
  foreach library $::env(HANDOFF_LIBERTY_$corner) {
    read_liberty -corner $corner $library
  }
  read_spef -corner $corner [format $::env(HANDOFF_SPEF) $corner]
}

# the port budgets are resolved here on the routed clock tree, so the written
# file carries plain numbers against a reference register pin
set ::clock_tree_built 1
read_constraints $::env(HANDOFF_PROJECT_SDC)

set written $::env(HANDOFF_SDC).written
write_sdc -digits 6 $written

# The writer names the slow library on every driving cell, which a session of
# another corner cannot find. The library is left out, as in the project's
# constraints, so that one file serves every corner.
set in [open $written]
set text [read $in]
close $in
set dropped [regsub -all -line {^(set_driving_cell.*) -library \S+(.*)$} $text {\1\2} text]
set out [open $::env(HANDOFF_SDC) w]
puts -nonewline $out $text
close $out
file delete $written
puts "handoff sdc: [file tail $::env(HANDOFF_SDC)] written, library dropped from $dropped driving cells"
