read_lef $::env(FLOW_TECH_LEF)
foreach lef $::env(FLOW_LEF) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# the picture holds the macros and the spare groups alone, since highlights need the gui
set kept 0
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] isBlock] || [string match spare_* [$instance getName]]} {
    incr kept
    continue
  }
  odb::dbInst_destroy $instance
}
puts "picture: $kept macros and spare cells"

set options [list -width $::env(PICTURE_WIDTH)]
foreach control {Nets/Power Nets/Ground "Shape Types/Routing/Segments" "Shape Types/Routing/Vias" "Shape Types/Pins"} {
  lappend options -display_option [list $control false]
}
save_image {*}$options $::env(PICTURE_FILE)
