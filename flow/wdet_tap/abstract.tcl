set here [file dirname [file normalize [info script]]]
foreach library [glob $here/../lib/*.tcl] {
  source $library
}
source $here/setup.tcl
source $here/../../scripts/extraction.tcl

set corner $::env(FLOW_CORNER)
set stage $::env(FLOW_ABSTRACT_STAGE)
set out_dir $::env(FLOW_ABSTRACT_DIR)
set routed [expr {$stage ne "place"}]

read_db $::env(FLOW_RESULTS)/$stage.odb
read_libraries $corner

# the model must not carry the slow library's port driver into every arc
set sdc $out_dir/$design.model.sdc
write_constraints_without $::env(FLOW_SDC_FUNC) set_driving_cell $sdc
set ::clock_tree_built $routed
read_constraints $sdc

# a routed view times the sign-off's parasitics at its corner, and its port
# budgets count from the registers' clock arrival on those wires
if {$routed} {
  set parasitics [write_corner_parasitics $::env(FLOW_TECH_LEF) $::env(FLOW_PLATFORM)/rcx_patterns.rules $corner $out_dir/parasitics_$corner]
  read_spef [dict get $parasitics $corner]
  read_constraints $sdc
} else {
  source $::env(FLOW_PLATFORM)/setRC.tcl
  estimate_parasitics -placement
}

write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
# the top mirrors one copy, which the view must allow: the writer gives no symmetry, which means R0 alone
proc allow_mirroring {lef} {
  set in [open $lef]
  set text [read $in]
  close $in
  if {[regsub -line {^(\s*SIZE [^\n]*;)$} $text "\\1\n  SYMMETRY X Y ;" text] != 1} {
    error "$lef: no SIZE line"
  }
  set out [open $lef w]
  puts -nonewline $out $text
  close $out
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out_dir/$design.lef
  allow_mirroring $out_dir/$design.lef
}
