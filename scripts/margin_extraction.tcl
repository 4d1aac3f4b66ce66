set root [file dirname [file dirname [file normalize [info script]]]]
source $root/scripts/extraction.tcl

# the final layout as sign-off reads it, from its DEF and the views below it
foreach lef $::env(MARGIN_LEF) {
  read_lef $lef
}
read_def $::env(MARGIN_DEF)

set files [write_corner_parasitics [lindex $::env(MARGIN_LEF) 0] $::env(MARGIN_RULES) $::env(MARGIN_CORNERS) $::env(MARGIN_SPEF_DIR)]
dict for {corner file} $files {
  puts "margin extraction: $corner $file"
}
