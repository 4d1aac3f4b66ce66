set design wdet_top
set memory_master RM_IHPSG13_2P_256x32_c2_bm_bist
set partition_master wdet_tap
set partitions {u_tap0 u_tap1 u_tap2 u_tap3}

# floorplan
set core_utilization 0.55
set core_space 10
# the partitions' contents stand 4.8 um inside their outlines, so a channel of 10.08 um keeps them
# apart; the width that narrower channels save gives the strip three rows within the die-area goal
set channel_width 10.08
# the side halos fill the channels, which stay free of cells
set partition_halo {10.08 2 10.08 2}
# the west memory stands off the core's west edge, and the column between them, kept free of cells,
# lets the west pins' nets reach every track over and above the memory; the partitions stand off by
# less, since the memory must end west of u_tap0's pins
set west_memory_inset 17.28
set partition_inset 6.24
# u_tap0 is mirrored so that its pins face u_tap1's across their channel, which
# frees the west end of the strip for a fifo memory (run record, Nets across the south strip)
set partition_orientations {u_tap0 MY u_tap1 R0 u_tap2 R0 u_tap3 R0}
# the die-area goal caps the strip, which the 55% target alone would make taller
set die_area_goal 8.56e6
# rows above the fifo memories, whose strip carries every crossing there on metal5 and these rows' metal3
set strip_rows_above_memories 9

# event fifo memories at the strip's south side, pins facing north, at the two
# ends of the strip, where the fewest nets must cross (run record, Nets across the south strip)
set fifo_memories {
  fifo_low  {pattern {*u_fifo*low_memory*}  under u_tap0 side west}
  fifo_high {pattern {*u_fifo*high_memory*} under u_tap3 side east}
}
# the strip above the memories is kept to the memory pins' access
set fifo_halo 10

# Spare groups stand in a row along the strip at about this pitch, in its
# middle, or in the rows above a fifo memory where one stands. One more faces
# each fifo memory's pins, and one stands among the bus logic, whose registers
# lay about this place in release 1.2's placement (run record, Spare cells).
set spare_pitch 275
set spare_reach 100
set spare_clock pix_clk
set spare_bus_group {clock hclk x 656 y 150}

# pins
set pixel_pin_layer Metal4
set crossing_pin_layer TopMetal1
set south_group_pin_layer Metal4
set south_group_pitch 2.4
# event data bits by the fifo memory that holds them, first and last
set event_pin_bits {low {0 31} high {32 63}}
set middle_pins {test_valid test_line_start ref_valid ref_line_start evt_ready evt_valid pix_clk pix_rst_n}
# metal3 is closed over the west fifo memory, which the west pins lie beside
set west_pin_layers {Metal5}
set west_pins {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp scan_en scan_mode scan_in* scan_out*}

# power grid
set grid_pin_layer TopMetal2
set rail_width 0.44
# metal5 straps stay under 1.4 um, from where the kit asks two cuts a via: wider ones left rails unjoined (PDN-0179)
set metal5_strap {width 1.2 pitch 30.24 offset 1.2}
set memory_metal5_strap {width 2.2 pitch 15.12 offset 5.0}
# topmetal1 joins the strip's grid to the topmetal2 straps over the partitions through the channels:
# 47 half pitches make one partition pitch, so each channel holds one strap, of VDD and VSS in turn
set topmetal1_strap {width 3.28 pitch 50.33 offset 26.33}
# no wider than 5 um and 30 um apart, clear of the kit's wide-metal spacing rule (TM2.bR)
set topmetal2_strap {width 5.0 pitch 60.0 offset 20.0}

# routing
set signal_layers Metal2-TopMetal1
set clock_layers Metal2-TopMetal1

# scan
set scan_enable scan_en
# the ports that the func constraints hold low by case analysis
set scan_controls {scan_en scan_mode}
set scan_band_height 30.24
# each chain leaves and returns to the west edge, where its ports are: a chain
# that ended at the strip's east end gave a 4.7 mm path to its scan output
set scan_chain_shape loops
set scan_output_buffer sg13g2_buf_2
set scan_chains {
  pix_clk {in {scan_in[16] scan_in[17] scan_in[18]} out {scan_out[16] scan_out[17] scan_out[18]}}
  hclk {in {scan_in[19]} out {scan_out[19]}}
}

# placement
set placement_density 0.60
# the kit update bans these cells, and each twin is one site wider
set padded_masters {sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbpq_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
set padding_sites 1

# clock tree and repair
set corners {slow fast}
set clock_cluster_size 8
set clock_max_skew 0.15
set clock_gate_master sg13g2_slgcp_1
# the tree is built for the kit update's wires, whose capacitance on metal1 to metal5 is 12% higher
set clock_capacitance_margin 1.12
set clock_margin_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set max_fanout 8
set memory_clock_name pix_clk
set memory_clock_pins {A_CLK B_CLK}
# each fifo memory is clocked this far ahead of its registers at the slow corner, which covers most of its inputs' hold
set memory_clock_lead 0.8
set memory_clock_tolerance 0.1
set memory_clock_buffer sg13g2_buf_8
set memory_clock_segment 250
# the memories' inputs need hold margin beyond what the corners show
set hold_margin 0.1
# the most that one hold buffer delays its path at the fast corner
set hold_buffer_delay 0.1
# the routed repair works on the sign-off's parasitics, where one long net
# rerouted after a repair can still lose some tens of ps
set setup_margin 0.1
# routed repair rounds at most, each with a wider electrical margin than the last
set eco_rounds 3
set electrical_margin_step 10

# global routing and antennas
# metal2 crowding slows detailed routing most, so global routing leaves it the widest share
set routing_adjustments {Metal2 0.65 Metal3 0.3 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
# detailed wires, and sign-off's extraction at the slow corner, load nets more than global routes foretell
set electrical_margin 15
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# fill without decap cells, which break the kit's rule M1.b
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
