# A level's parasitics at each of the sign-off's corners, from its final layout
set root [file dirname [file dirname [file normalize [info script]]]]
foreach library [glob $root/flow/lib/*.tcl] {
  source $library
}
source $root/scripts/extraction.tcl

read_db $::env(CHECK_DB)
set files [write_corner_parasitics $::env(FLOW_TECH_LEF) $::env(FLOW_PLATFORM)/rcx_patterns.rules \
  $::env(CHECK_CORNERS) $::env(CHECK_SPEF_DIR)]
dict for {corner file} $files {
  puts "parasitics: $corner $file"
}
