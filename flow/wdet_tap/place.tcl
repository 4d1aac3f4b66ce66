set here [file dirname [file normalize [info script]]]
foreach library [glob $here/../lib/*.tcl] {
  source $library
}
source $here/setup.tcl

load_stage spares
set_timing_context $::env(FLOW_SDC_FUNC)
set_routing_layers -signal $signal_layers -clock $clock_layers

place_level $placement_density $scan_chains $scan_band_height $scan_output_buffer
write_verilog $::env(FLOW_RESULTS)/place.v

# the shift mode replaces the functional one, so it comes last
report_shift_mode $::env(FLOW_SDC_SHIFT)
