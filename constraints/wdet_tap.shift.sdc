# clock
create_clock -name pix_clk -period 40.0 [get_ports pix_clk]
set_clock_uncertainty -setup 1.200 [get_clocks pix_clk]
set_clock_uncertainty -hold 0.050 [get_clocks pix_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan controls and reset
# hold scan_en high, so that every flip-flop takes its scan input, and
# scan_mode high, which takes the pin register out of the reset path while it
# shifts in its chain
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
# the tester holds the reset inactive while it shifts, since a reset would
# clear the chains
set_case_analysis 1 [get_ports pix_rst_n]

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

# every port
set data_inputs [get_ports {in_* cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[*]}]
set_input_delay {*}$outside -max 10.0 $data_inputs
set_input_delay {*}$outside -min 0.0 $data_inputs
set_output_delay {*}$outside -max 10.0 [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]
