read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set group $::env(CHECK_GROUP)

# the group's cells and tie nets are dont_touch, which refuses their removal until released
set tie_nets [lmap net [$block getNets] {
  if {![string match spare_${group}_tie*_net [$net getName]]} continue
  $net setDoNotTouch 0
  set net
}]
set removed 0
foreach instance [$block getInsts] {
  if {![string match spare_${group}_* [$instance getName]]} continue
  $instance setDoNotTouch 0
  puts "removed [$instance getName]"
  odb::dbInst_destroy $instance
  incr removed
}
foreach net $tie_nets {
  odb::dbNet_destroy $net
}
puts "removed $removed cells and [llength $tie_nets] tie nets of spare group $group"
if {!$removed} {
  exit 1
}
write_db $::env(CHECK_FAULT_DB)
