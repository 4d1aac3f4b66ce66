read_db $::env(CHECK_DB)

# every second standard cell taken out
set removed 0
set index 0
foreach instance [[ord::get_db_block] getInsts] {
  if {[[$instance getMaster] getType] ne "CORE"} continue
  if {[incr index] % 2} continue
  odb::dbInst_destroy $instance
  incr removed
}
puts "removed $removed standard cells"
write_db $::env(CHECK_FAULT_DB)
