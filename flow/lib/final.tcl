proc write_final_views {design fill_cells} {
  set out_dir $::env(FLOW_RESULTS)/final
  file mkdir $out_dir
  write_db $::env(FLOW_RESULTS)/final.odb
  write_def $out_dir/$design.def
  write_verilog -remove_cells $fill_cells $out_dir/$design.v
}

proc fill_cell_count {} {
  set count 0
  foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] isFiller]} {
      incr count
    }
  }
  return $count
}
