read_db $::env(CHECK_DB)

# the clock pin of the first scan flip-flop taken off its net
foreach instance [[ord::get_db_block] getInsts] {
  set pin [$instance findITerm CLK]
  if {$pin eq "NULL" || ![string match sg13g2_sdf* [[$instance getMaster] getName]]} continue
  $pin disconnect
  puts "disconnected [$instance getName]/CLK"
  break
}
write_db $::env(CHECK_FAULT_DB)
