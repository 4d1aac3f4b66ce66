# clocks
create_clock -name pix_clk -period 40.0 [get_ports pix_clk]
create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 1.200 [get_clocks {pix_clk hclk}]
set_clock_uncertainty -hold 0.050 [get_clocks {pix_clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan controls and resets
# hold scan_en high, so that every flip-flop takes its scan input, and
# scan_mode high, which takes the pixel reset synchronizer out of the reset
# path while it shifts in its chain
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
# the tester holds both resets inactive while it shifts, since a reset would
# clear the chains
set_case_analysis 1 [get_ports pix_rst_n]
set_case_analysis 1 [get_ports hresetn]

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set pixel_outside [at_mean_arrival pix_clk]
# flat, the partitions' registers arrive 0.12 to 0.17 ns before the top's own
# at the fast corner, so the chip's mean arrival lies earlier than the top's;
# pixel-clock inputs are held for data that changes 0.3 ns before it, which
# also covers the hold repair falling short of its margin
set pixel_hold_lead -0.30
set bus_outside [at_mean_arrival hclk]

# chains 0 to 18 shift on pix_clk and chain 19 on hclk
set pixel_scan_in {}
set pixel_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend pixel_scan_in scan_in[$chain]
  lappend pixel_scan_out scan_out[$chain]
}

# pixel-side ports
set pixel_inputs [get_ports [list test_* ref_* evt_ready {*}$pixel_scan_in]]
set pixel_outputs [get_ports [list evt_data[*] evt_valid {*}$pixel_scan_out]]
set_input_delay {*}$pixel_outside -max 10.0 $pixel_inputs
set_input_delay {*}$pixel_outside -min $pixel_hold_lead $pixel_inputs
set_output_delay {*}$pixel_outside -max 10.0 $pixel_outputs
set_output_delay {*}$pixel_outside -min 0.0 $pixel_outputs

# bus-side ports
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[19]}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp scan_out[19]}]
set_input_delay {*}$bus_outside -max 10.0 $bus_inputs
set_input_delay {*}$bus_outside -min 0.0 $bus_inputs
set_output_delay {*}$bus_outside -max 10.0 $bus_outputs
set_output_delay {*}$bus_outside -min 0.0 $bus_outputs

# pix_clk and hclk crossings
# the functional crossings still reach data inputs in this mode
# bound them as in the functional mode, and cut hold, since the two clock trees
# are not balanced against each other and no data input captures while the
# chains shift
set_max_delay -ignore_clock_latency 7.407 -from [get_clocks hclk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks pix_clk]
# the same from pix_clk to hclk
set_max_delay -ignore_clock_latency 7.407 -from [get_clocks pix_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks hclk]
