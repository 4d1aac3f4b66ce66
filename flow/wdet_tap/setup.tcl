set design wdet_tap
set memory_master RM_IHPSG13_2P_256x32_c2_bm_bist

# floorplan
set core_utilization 0.52
set core_space 4.8
set logic_column_width 270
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
set scan_band_height 30.24
set scan_output_buffer sg13g2_buf_2
set scan_chains {
  pix_clk {in {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} out {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}}
}

# placement
set placement_density 0.60
