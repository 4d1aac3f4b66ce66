include = "signoff/wdet_top.limits.toml"
design = "design.json"

[files]
synth = "build/wdet_top/synth/wdet_top.v"
def = "build/wdet_top/final/wdet_top.def"
gds = "build/wdet_top/final/wdet_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/wdet_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/wdet_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# nominal reset arrivals; each reset is bounded by a maximum delay
[[timing.port]]
name = ["pix_rst_n", "hresetn"]
modes = ["func"]
input_ns = [0.0, 1.0]

# the partitions' chains pass the top without a register
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[macro]]
name = "wdet_tap"
lef = "build/wdet_tap/views/wdet_tap.lef"
gds = "build/wdet_tap/final/wdet_tap.gds"
lib = { slow = "build/wdet_tap/views/wdet_tap_slow.lib", typical = "build/wdet_tap/views/wdet_tap_typ.lib", fast = "build/wdet_tap/views/wdet_tap_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the layout flow"
