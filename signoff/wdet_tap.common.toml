[[mode]]
name = "func"
sdc = ["constraints/wdet_tap.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wdet_tap.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# budgets derived from the top's floorplan (constraints manual)
[[timing.port]]
name = ["in_*", "pix_rst_n", "cfg_req", "cfg_write", "cfg_addr*", "cfg_wdata*", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 4.444]

[[timing.port]]
name = ["out_prev*", "event_*", "cfg_ack", "cfg_rdata*", "scan_out*"]
modes = ["func"]
output_ns = [0.0, 4.444]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20
