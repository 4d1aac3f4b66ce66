source constraints/wdet_top.func.sdc

# layout margin on the far ends of the strip's long nets
# Repair leaves these registers' long nets to small cells while they have
# slack to spare, and in release 1.2 the kit update's wire capacitance took
# 0.37 ns from evt_ready's path to an output stage's select and 0.64 ns from
# an answer chain. Every layout step repairs them against 0.8 ns more than
# pix_clk's setup uncertainty of 0.222 ns. Sign-off reads the functional
# constraints alone.
set far_ends [get_cells {u_fifo.u_output_*.head* u_fifo.u_output_*.entry_valid* u_loader_pix.answer_data* u_loader_pix.answer_ack*
  u_loader_pix.settings_answer* cfg_station_gen*.u_station.cfg_*}]
set_clock_uncertainty -setup 1.022 [get_pins -of_objects $far_ends -filter "name == CLK"]

# The partitions' inputs from the strip lost up to 0.27 ns to the same cause
# in the first layout of release 1.3 (the distributor's previous-line data to
# u_tap3), and take 0.4 ns more, since they are many.
set_clock_uncertainty -setup 0.622 [get_pins {u_tap*/pix_clk}]
