include = ["signoff/wdet_top.limits.toml", "signoff/wdet_top.common.toml", "signoff/kit_update.toml"]
design = "design.json"

# the kit-update ECO, on the derived kit, against the frozen netlist
[files]
synth = "build/wdet_top/final/wdet_top.v"
def = "build/kit_eco/wdet_top/final/wdet_top.def"
gds = "build/kit_eco/wdet_top/final/wdet_top.gds"

# one ECO'd partition master for the four instances, and its own sign-off
[[macro]]
name = "wdet_tap"
lef = "build/kit_eco/wdet_tap/views/wdet_tap.lef"
gds = "build/kit_eco/wdet_tap/final/wdet_tap.gds"
lib = { slow = "build/kit_eco/wdet_tap/views/wdet_tap_slow.lib", typical = "build/kit_eco/wdet_tap/views/wdet_tap_typ.lib", fast = "build/kit_eco/wdet_tap/views/wdet_tap_fast.lib" }
report = "build/signoff/wdet_tap_eco/report.json"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "the frozen netlist that the ECO starts from holds the scan chains"

[frozen]
start = "build/wdet_top/final/wdet_top.def"
keep = ["ports", "pins", "pin_order", "outline", "logic"]

# the cells that the sign-off itself sees added or removed stay within 5% of
# the frozen level's 17,530 standard cells; resized and moved cells are
# counted against the same limit by the project's census
[[goal]]
figure = "eco_cells_added_removed"
value = "cells_added + cells_removed"
max = 876
