set root [file dirname [file dirname [file dirname [file normalize [info script]]]]]
foreach library [glob $root/flow/lib/*.tcl] {
  source $library
}
source $root/flow/wdet_tap/setup.tcl

proc expect_failure {what script expected} {
  if {![catch {uplevel #0 $script} message]} {
    error "$what passed a logic cell that breaks the spare rule"
  }
  if {[string first $expected $message] < 0} {
    error "$what failed for another reason: $message"
  }
  puts "$what failed, as it must: $message"
}

proc logic_cell {test} {
  foreach instance [[ord::get_db_block] getInsts] {
    if {![is_spare $instance] && [expr $test]} {
      return $instance
    }
  }
  error "no logic cell found"
}

switch $::env(SPARE_RULE) {
  stitching {
    # a logic flop with its data tied, as a spare's is
    read_db $::env(FLOW_RESULTS)/spares.odb
    read_libraries slow
    read_constraints $::env(FLOW_SDC_FUNC)
    set block [ord::get_db_block]
    set flop [logic_cell {[is_scan_flop $instance]}]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] fault_tie]
    set net [odb::dbNet_create $block fault_tie_net]
    [$tie findITerm L_LO] connect $net
    [$flop findITerm D] disconnect
    [$flop findITerm D] connect $net
    expect_failure "scan stitching" {stitch_scan_chains $scan_chains $scan_band_height $scan_output_buffer} \
      "[$flop getName] has its data tied and is no spare"
  }
  coverage {
    # a logic gate whose output is left open, as a spare's is
    read_db $::env(FLOW_RESULTS)/place.odb
    read_libraries slow
    read_constraints $::env(FLOW_SDC_FUNC)
    set gate [logic_cell {[[$instance getMaster] getName] eq "sg13g2_nand2_1"}]
    [$gate findITerm Y] disconnect
    expect_failure "constraint coverage" {check_constraint_coverage} "constraint coverage: 1 faults"
  }
}
