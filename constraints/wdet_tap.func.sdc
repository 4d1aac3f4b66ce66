# clock
create_clock -name pix_clk -period 7.407 [get_ports pix_clk]
set_clock_uncertainty -setup 0.222 [get_clocks pix_clk]
set_clock_uncertainty -hold 0.050 [get_clocks pix_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan controls
# hold scan_en and scan_mode low, so that every flip-flop takes its data input
# and the reset comes from the pin register
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival pix_clk]

# pixels, overlap and synchronized reset
set pixel_inputs [get_ports {in_* pix_rst_n}]
set_input_delay {*}$outside -max 4.444 $pixel_inputs
set_input_delay {*}$outside -min 0.0 $pixel_inputs

# own previous rows and events
set pixel_outputs [get_ports {out_prev[*] event_*}]
set_output_delay {*}$outside -max 4.444 $pixel_outputs
set_output_delay {*}$outside -min 0.0 $pixel_outputs

# configuration port
set config_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set config_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_input_delay {*}$outside -max 4.444 $config_inputs
set_input_delay {*}$outside -min 0.0 $config_inputs
set_output_delay {*}$outside -max 4.444 $config_outputs
set_output_delay {*}$outside -min 0.0 $config_outputs

# scan chains
# the scan ports carry nothing in this mode, and take the budgets of the other
# ports so that no port is left without a delay
set_input_delay {*}$outside -max 4.444 [get_ports scan_in[*]]
set_input_delay {*}$outside -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$outside -max 4.444 [get_ports scan_out[*]]
set_output_delay {*}$outside -min 0.0 [get_ports scan_out[*]]
