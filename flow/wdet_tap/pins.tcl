# every port on the south edge below the logic column, facing the top's strip
set pin_x0 [expr {$core_x0 + $pin_margin}]
set pin_x1 [expr {$core_x0 + $logic_column_width - $pin_margin}]
set_io_pin_constraint -direction input -region $pin_edge:$pin_x0-$pin_x1
set_io_pin_constraint -direction output -region $pin_edge:$pin_x0-$pin_x1
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers -min_distance 1 -min_distance_in_tracks
