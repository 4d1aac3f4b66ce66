set here [file dirname [file normalize [info script]]]
foreach library [glob $here/../lib/*.tcl] {
  source $library
}
source $here/setup.tcl

load_stage_corners place $corners
set_timing_modes $corners
set_routing_layers -signal $signal_layers -clock $clock_layers

# a buffer at every port that switches
buffer_ports

# buffer_ports passes over inputs that a mode holds by case analysis, and the
# shift constraints hold both resets, so each reset gets its buffer here
set reset_port_buffer sg13g2_buf_4
foreach port {pix_rst_n hresetn} {
  insert_buffer -net $port -buffer_cell $reset_port_buffer -buffer_name input_$port -net_name ${port}_buffered
}
detailed_placement

# memories leave the tree while it is built, and join it early afterwards
set detached [detach_clock_pins $memory_master $memory_clock_pins]
set_placement_status $clock_gate_master LOCKED
scale_wire_capacitance $clock_capacitance_margin $clock_margin_layers
# the tree builder connects the spare flops to their leaves, which it cannot do while they are dont_touch
set released [release_spare_flops]
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -max_skew $clock_max_skew
hold_spare_flops $released
source $::env(FLOW_PLATFORM)/setRC.tcl
set_placement_status $clock_gate_master PLACED
file mkdir $::env(FLOW_RESULTS)/reports
report_cts -out_file $::env(FLOW_RESULTS)/reports/cts.rpt

read_constraints_after_tree
estimate_parasitics -placement
foreach row [clock_memories_early $detached $memory_clock_name $memory_clock_lead $memory_clock_tolerance \
    $memory_clock_buffer $memory_clock_segment $max_fanout $fifo_halo slow] {
  puts "memory clock: [join $row { }]"
}
detailed_placement
estimate_parasitics -placement
report_stage_figures clock_tree
save_stage clock_tree

repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
restore_padded_orientation
detailed_placement

# legalizing moves cells off the places that repair chose, so repair once more on the legal placement
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
restore_padded_orientation
detailed_placement
check_placement
global_connect
check_supplies 0

estimate_parasitics -placement
report_memory_clocks $memory_master $memory_clock_pins $memory_clock_name $corners $::env(FLOW_RESULTS)/reports/cts.memory_clocks.rpt
report_stage_timing cts
report_stage_figures cts
save_stage cts
