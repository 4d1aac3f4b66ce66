# clocks
create_clock -name pix_clk -period 7.407 [get_ports pix_clk]
create_clock -name hclk -period 13.333 [get_ports hclk]
set_clock_uncertainty -setup 0.222 [get_clocks pix_clk]
set_clock_uncertainty -setup 0.400 [get_clocks hclk]
set_clock_uncertainty -hold 0.050 [get_clocks {pix_clk hclk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan controls
# hold scan_en and scan_mode low, so that every flip-flop takes its data input
# and the pixel reset synchronizer stays in the reset path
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
set pixel_outside [at_mean_arrival pix_clk]
# flat, the partitions' registers arrive 0.12 to 0.17 ns before the top's own
# at the fast corner, so the chip's mean arrival lies earlier than the top's;
# pixel-clock inputs are held for data that changes 0.3 ns before it, which
# also covers the hold repair falling short of its margin
set pixel_hold_lead -0.30
set bus_outside [at_mean_arrival hclk]

# test pixels
set_input_delay {*}$pixel_outside -max 3.0 [get_ports test_*]
set_input_delay {*}$pixel_outside -min $pixel_hold_lead [get_ports test_*]

# reference pixels
set_input_delay {*}$pixel_outside -max 3.3 [get_ports ref_*]
set_input_delay {*}$pixel_outside -min $pixel_hold_lead [get_ports ref_*]

# events
set_input_delay {*}$pixel_outside -max 3.0 [get_ports evt_ready]
set_input_delay {*}$pixel_outside -min $pixel_hold_lead [get_ports evt_ready]
set_output_delay {*}$pixel_outside -max 3.0 [get_ports {evt_data[*] evt_valid}]
set_output_delay {*}$pixel_outside -min 0.0 [get_ports {evt_data[*] evt_valid}]

# ahb-lite
set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_input_delay {*}$bus_outside -max 6.0 $bus_inputs
set_input_delay {*}$bus_outside -min 0.0 $bus_inputs
set_output_delay {*}$bus_outside -max 6.0 $bus_outputs
set_output_delay {*}$bus_outside -min 0.0 $bus_outputs
# hresetn is released on an hclk edge, as AMBA AHB requires, and drives the
# asynchronous resets of the bus side directly, so its release is timed for
# recovery and removal with the budget of the other bus inputs
set_input_delay {*}$bus_outside -max 6.0 [get_ports hresetn]
set_input_delay {*}$bus_outside -min 0.0 [get_ports hresetn]

# scan chains
# the scan ports carry nothing in this mode but get 1 ns each way, so that no
# port is left untimed and the partitions' chains, which pass the top without a
# register, keep their own output budget and 4 mm of wire within the period
set pixel_scan_in {}
set pixel_scan_out {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend pixel_scan_in scan_in[$chain]
  lappend pixel_scan_out scan_out[$chain]
}
set_input_delay {*}$pixel_outside -max 1.0 [get_ports $pixel_scan_in]
set_input_delay {*}$pixel_outside -min $pixel_hold_lead [get_ports $pixel_scan_in]
set_output_delay {*}$pixel_outside -max 1.0 [get_ports $pixel_scan_out]
set_output_delay {*}$pixel_outside -min 0.0 [get_ports $pixel_scan_out]
set_input_delay {*}$bus_outside -max 1.0 [get_ports scan_in[19]]
set_input_delay {*}$bus_outside -min 0.0 [get_ports scan_in[19]]
set_output_delay {*}$bus_outside -max 1.0 [get_ports scan_out[19]]
set_output_delay {*}$bus_outside -min 0.0 [get_ports scan_out[19]]

# pixel reset
# pix_rst_n gets a nominal arrival in its own domain only so that the
# synchronizer's first stage counts as a timed endpoint; the maximum delay
# below is the real bound
set_input_delay {*}$pixel_outside -max 1.0 [get_ports pix_rst_n]
set_input_delay {*}$pixel_outside -min $pixel_hold_lead [get_ports pix_rst_n]
# pix_rst_n reaches only the first stage of its synchronizer, so bound that
# wire by one pixel period and cut hold, which the synchronizer makes harmless
set_max_delay -ignore_clock_latency 7.407 -from [get_ports pix_rst_n]
set_false_path -hold -from [get_ports pix_rst_n]

# pix_clk and hclk crossings
# the two clocks are asynchronous and meet only in the loader handshake and
# the reset-status synchronizer
# bound each direction by one pixel period, so that held data settles before
# the synchronized request or acknowledge samples it, and cut hold between the
# unrelated edges
set_max_delay -ignore_clock_latency 7.407 -from [get_clocks hclk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks pix_clk]
# acknowledge, read data and reset status back to hclk, bounded the same way
set_max_delay -ignore_clock_latency 7.407 -from [get_clocks pix_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks hclk]
