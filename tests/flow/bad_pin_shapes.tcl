set block [ord::get_db_block]

# a second shape on a bus pin
set bpin [lindex [[$block findBTerm hclk] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [expr {[$box yMin] + 840}] [$box xMax] [expr {[$box yMax] + 840}]

# a pin inside the die
place_pin -pin_name evt_ready -layer Metal4 -location {2383.2 5.0}

# a pin one database unit wider, whose centre falls between two units
set bterm [$block findBTerm evt_valid]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set corners [list [$box xMin] [$box yMin] [expr {[$box xMax] + 1}] [$box yMax]]
odb::dbBPin_destroy $bpin
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer {*}$corners
$bpin setPlacementStatus FIRM
