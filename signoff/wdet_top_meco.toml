include = ["signoff/wdet_top.limits.toml", "signoff/wdet_top.common.toml", "signoff/kit_update.toml"]
design = "designs/wdet_top_meco.json"

# the metal-only ECO of the kit-updated top, against the patched RTL
# resynthesized on the derived kit
[files]
synth = "build/meco/synth/wdet_top.v"
def = "build/meco/wdet_top/final/wdet_top.def"
gds = "build/meco/wdet_top/final/wdet_top.gds"

# the partition master and its views are those of the kit-update ECO
[[macro]]
name = "wdet_tap"
lef = "build/kit_eco/wdet_tap/views/wdet_tap.lef"
gds = "build/kit_eco/wdet_tap/final/wdet_tap.gds"
lib = { slow = "build/kit_eco/wdet_tap/views/wdet_tap_slow.lib", typical = "build/kit_eco/wdet_tap/views/wdet_tap_typ.lib", fast = "build/kit_eco/wdet_tap/views/wdet_tap_fast.lib" }
report = "build/signoff/wdet_tap_eco/report.json"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and stitched by the layout flow"

# release 1.3's kit-updated top; the change uses no TopMetal layer
[frozen]
start = "build/kit_eco/wdet_top/final/wdet_top.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
reason = "a metal-only change of release 1.3 on its spare cells"

# no cell changes, and only the change list's 15 nets are routed again
[[goal]]
figure = "meco_cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 0

[[goal]]
figure = "meco_nets_rerouted"
value = "nets_rerouted"
max = 15

# the drop-mark bench of the metal-only ECO: fifo_mark against the model, the
# same with CLEAR written while the mark is pending, and a pixel reset then
[[extra_bench]]
top = "wdet_mark_tb"
files = ["build/meco/tb/wdet_tb_ahb.sv", "build/meco/tb/wdet_tb_pixels.sv", "build/meco/tb/wdet_tb_events.sv", "eco/wdet_mark_tb.sv"]
plusargs = ["+test=mark +cases=build/meco/tests/cases", "+test=mark_clear +cases=build/meco/tests/cases", "+test=mark_reset +cases=build/meco/tests/cases"]
