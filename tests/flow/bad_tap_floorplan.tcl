set block [ord::get_db_block]

# line store a turned so that its pins face north
foreach instance [$block getInsts] {
  if {[string match {*line_store*bank_gen?\[0?\]*} [$instance getName]] && [[$instance getMaster] isBlock]} {
    set corner [list [[$instance getBBox] xMin] [[$instance getBBox] yMin]]
    $instance setPlacementStatus PLACED
    $instance setOrient MX
    $instance setLocation {*}$corner
    $instance setPlacementStatus FIRM
  }
}

# a port on the north edge
set die [$block getDieArea]
place_pin -pin_name cfg_ack -layer Metal2 -location [list 100 [expr {[$die yMax] / 1000.0}]] -force_to_die_boundary

# a cell inside the halo of a memory
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] eq "sg13g2_inv_1" && ![is_spare $instance]} {
    set memory [lindex [lmap macro [$block getInsts] {if {![[$macro getMaster] isBlock]} continue; set macro}] 0]
    $instance setLocation [expr {[[$memory getBBox] xMin] + 10000}] [expr {[[$memory getBBox] yMin] - 7560}]
    break
  }
}

# scan chain 2 cut after its first register
set first [lindex [lmap iterm [[[$block findBTerm {scan_in[2]}] getNet] getITerms] {$iterm getInst}] 0]
set next_net [[$first findITerm Q] getNet]
foreach iterm [$next_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    $iterm disconnect
  }
}

# a spare left movable, and a logic cell fixed as if it were one
[$block findInst spare_0_inv_0] setPlacementStatus PLACED
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] eq "sg13g2_nand2_1" && ![is_spare $instance]} {
    $instance setPlacementStatus FIRM
    puts "fixed logic cell: [$instance getName]"
    break
  }
}
