# halo as {left bottom right top} in um, which cut_rows and the legalizer keep free
proc place_fixed_macro {name x y orientation halo} {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set instance [[ord::get_db_block] findInst $name]
  $instance setPlacementStatus FIRM
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  odb::dbBox_create $instance {*}[lmap side $halo {expr {round($side * $units)}}]
}

proc instance_matching {master pattern} {
  set matches [lmap cell [get_cells -filter "ref_name == $master"] {
    if {![string match $pattern [get_full_name $cell]]} continue
    get_full_name $cell
  }]
  if {[llength $matches] != 1} {
    error "[llength $matches] instances of $master match $pattern"
  }
  lindex $matches 0
}

# the cells' pins sit on a 0.48 by 0.42 grid, which the kit's own track offsets miss
proc make_routing_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
  make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
}

proc strap_options {spec} {
  set options {}
  dict for {key value} $spec {
    lappend options -$key $value
  }
  return $options
}
