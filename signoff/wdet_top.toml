include = ["signoff/wdet_top.limits.toml", "signoff/wdet_top.common.toml"]
design = "design.json"

[files]
synth = "build/wdet_top/synth/wdet_top.v"
def = "build/wdet_top/final/wdet_top.def"
gds = "build/wdet_top/final/wdet_top.gds"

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
