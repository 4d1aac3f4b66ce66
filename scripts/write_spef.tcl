set root [file dirname [file dirname [file normalize [info script]]]]
foreach library [glob $root/flow/lib/*.tcl] {
  source $library
}

read_db $::env(CHECK_DB)
extract_for_timing
write_spef $::env(CHECK_SPEF)
