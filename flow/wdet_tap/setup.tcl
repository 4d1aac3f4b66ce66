set design wdet_tap
set memory_master RM_IHPSG13_2P_256x32_c2_bm_bist

# floorplan
set core_utilization 0.52
# the frozen RTL's area gave this core height at that utilization, and later
# RTL changes keep the outline, since the die area's goal was set from it
set frozen_core_height 1583.82
set core_space 4.8
# 460 um rather than the plan's 270 brings the die to about 2.5:1 at the
# measured cell area, which is about 1.6 times the first estimate
set logic_column_width 460
set macro_halo 40
# the memory column closes every vertical track below topmetal1, so each band must hold the logic of the memories
# that face it; the class loop between the class stores is about three quarters of the cells
set band_shares {classifier 0.15 whitening 0.70 south 0.15}

# memories from the north, with the side that their pins face
set memory_stack {
  line_store_a  {pattern {*line_store*bank_gen\[0\]*} pins down}
  line_store_b  {pattern {*line_store*bank_gen\[1\]*} pins up}
  class_store_a {pattern {*u_store_low*} pins down}
  class_store_b {pattern {*u_store_high*} pins up}
}
set back_to_back_gap 3.78

# spare groups on a regular grid of about this pitch, each at the nearest legal place within the reach
set spare_pitch 200
set spare_reach 60
set spare_clock pix_clk

# pins
set pin_edge bottom
set pin_margin 6
set pin_layers {Metal2 Metal4}
set pin_layers_horizontal {Metal3}

# power grid
set grid_pin_layer TopMetal1
set rail_width 0.44
# metal5 straps stay under 1.4 um, from where the kit asks two cuts a via: wider ones left rails unjoined (PDN-0179)
set metal5_strap {width 1.2 pitch 30.24 offset 1.2}
set memory_metal5_strap {width 2.2 pitch 15.12 offset 5.0}
set topmetal1_strap {width 3.28 pitch 49.2 offset 24.6}

# routing
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5

# scan
set scan_enable scan_en
# the ports that the func constraints hold low by case analysis
set scan_controls {scan_en scan_mode}
set scan_band_height 30.24
set scan_output_buffer sg13g2_buf_2
set scan_chains {
  pix_clk {in {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} out {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}}
}

# placement
set placement_density 0.60

# clock tree and repair
set corners {slow fast}
set clock_cluster_size 8
set clock_max_skew 0.15
set clock_gate_master sg13g2_slgcp_1
set max_fanout 8
set memory_clock_name pix_clk
set memory_clock_pins {A_CLK B_CLK}
# each memory is clocked this far ahead of its registers at the slow corner, which covers most of its inputs' hold
set memory_clock_lead 0.8
set memory_clock_tolerance 0.1
set memory_clock_buffer sg13g2_buf_8
set memory_clock_segment 250
# the memories' inputs need hold margin beyond what the corners show
set hold_margin 0.1
# the most that one hold buffer delays its path at the fast corner
set hold_buffer_delay 0.1
# the routed repair works on the sign-off's parasitics, where a net routed
# again after a repair can still lose some tens of ps
set setup_margin 0.1
# routed repair rounds at most, each with a wider electrical margin than the last
set eco_rounds 3
set electrical_margin_step 10

# global routing and antennas
# metal2 crowding slows detailed routing most, so global routing leaves it the widest share
set routing_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
# detailed wires, and sign-off's extraction at the slow corner, load nets more than global routes foretell
set electrical_margin 15
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# fill without decap cells, which break the kit's rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
