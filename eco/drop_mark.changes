# Each line moves one pin of the kit-updated top from its base net to
# another, as instance, pin, base net and new net, where - is an open pin.
# A line "net NAME" makes a net that the base lacks.

# The fifo's control logic stands in the strip near x = 2,000 um, where
# dropped (in_valid & full) and write are single nets and a branch of the
# fifo's reset tree and the pixel clock are at hand. The mark's register and
# gates therefore take spare group 7, and only the mark crosses the strip to
# bit 5 of the west memory's write data at x = 125 um.

# mark_next = NOR2(write, NOR2(dropped, mark))
# write is taken from the inverter that feeds the high memory's B_MEN, since
# the low memory's B_MEN path has the least setup slack of the two.
net u_fifo.drop_mark_held_n
net u_fifo.drop_mark_next
spare_7_nor2_0 A spare_7_tielo_0_net _03206_
spare_7_nor2_0 B spare_7_tielo_0_net spare_7_flop_0_scan_q
spare_7_nor2_0 Y - u_fifo.drop_mark_held_n
spare_7_nor2_1 A spare_7_tielo_0_net _01128_
spare_7_nor2_1 B spare_7_tielo_1_net u_fifo.drop_mark_held_n
spare_7_nor2_1 Y - u_fifo.drop_mark_next
spare_7_flop_0 D spare_7_tiehi_0_net u_fifo.drop_mark_next
spare_7_flop_0 RESET_B spare_7_tiehi_0_net net3915

# mark to the west memory
# The flip-flop's Q keeps its scan net, which now carries the mark. The buffers
# of groups 7, 4 and 2 stand at most 834 um apart, closer than the base's own
# buffers on nets to that memory (up to 958 um). The base's hold cell of bit 5
# (hold6359) stays in the path, so the net on B_DIN[5] keeps its wire.
net u_fifo.drop_mark_west_0
net u_fifo.drop_mark_west_1
net u_fifo.drop_mark_west_2
spare_7_buf_0 A spare_7_tielo_0_net spare_7_flop_0_scan_q
spare_7_buf_0 X - u_fifo.drop_mark_west_0
spare_4_buf_0 A spare_4_tielo_0_net u_fifo.drop_mark_west_0
spare_4_buf_0 X - u_fifo.drop_mark_west_1
spare_2_buf_0 A spare_2_tielo_0_net u_fifo.drop_mark_west_1
spare_2_buf_0 X - u_fifo.drop_mark_west_2
hold6359 A u_merger.out_event\[5\] u_fifo.drop_mark_west_2
