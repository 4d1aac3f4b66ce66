set design wdet_top
set memory_master RM_IHPSG13_2P_256x32_c2_bm_bist
set partition_master wdet_tap
set partitions {u_tap0 u_tap1 u_tap2 u_tap3}

# floorplan
set core_utilization 0.55
set core_space 10
set channel_width 20.16
set macro_halo 40
# the side halos fill the channels, which stay free of cells
set partition_halo {20.16 2 20.16 2}
set strip_rows_above_memories 3

# event fifo memories at the strip's south side, pins facing north, each under the memory column of one partition
set fifo_memories {
  fifo_low  {pattern {*u_fifo*low_memory*}  under u_tap1}
  fifo_high {pattern {*u_fifo*high_memory*} under u_tap2}
}

# pins
set pixel_pin_layer Metal4
set crossing_pin_layer TopMetal1
set south_group_pin_layer Metal4
set south_group_pitch 2.4
set west_pin_layers {Metal3 Metal5}
set west_pins {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp scan_en scan_mode scan_in* scan_out*}

# power grid
set grid_pin_layer TopMetal2
set rail_width 0.44
# metal5 straps stay under 1.4 um, from where the kit asks two cuts a via: wider ones left rails unjoined (PDN-0179)
set metal5_strap {width 1.2 pitch 30.24 offset 1.2}
set memory_metal5_strap {width 2.2 pitch 15.12 offset 5.0}
set topmetal1_strap {width 3.28 pitch 49.2 offset 24.6}
# no wider than 5 um and 30 um apart, clear of the kit's wide-metal spacing rule (TM2.bR)
set topmetal2_strap {width 5.0 pitch 60.0 offset 20.0}

# routing
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1

# scan
set scan_enable scan_en
set scan_band_height 30.24
set scan_output_buffer sg13g2_buf_2
set scan_chains {
  pix_clk {in {scan_in[16] scan_in[17] scan_in[18]} out {scan_out[16] scan_out[17] scan_out[18]}}
  hclk {in {scan_in[19]} out {scan_out[19]}}
}

# placement
set placement_density 0.60
