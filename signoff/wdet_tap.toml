include = ["signoff/wdet_tap.limits.toml", "signoff/wdet_tap.common.toml"]
design = "designs/wdet_tap.json"

[files]
synth = "build/wdet_tap/synth/wdet_tap.v"
def = "build/wdet_tap/final/wdet_tap.def"
gds = "build/wdet_tap/final/wdet_tap.gds"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the layout flow"
