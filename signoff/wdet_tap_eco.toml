include = ["signoff/wdet_tap.limits.toml", "signoff/wdet_tap.common.toml", "signoff/kit_update.toml"]
design = "designs/wdet_tap.json"

# the kit-update ECO, on the derived kit, against the frozen netlist
[files]
synth = "build/wdet_tap/final/wdet_tap.v"
def = "build/kit_eco/wdet_tap/final/wdet_tap.def"
gds = "build/kit_eco/wdet_tap/final/wdet_tap.gds"

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "synthesis"
reason = "the frozen netlist that the ECO starts from holds the scan chains"

[frozen]
start = "build/wdet_tap/final/wdet_tap.def"
keep = ["ports", "pins", "pin_order", "outline", "logic"]

# the cells that the sign-off itself sees added or removed stay within 5% of
# the frozen level's 37,204 standard cells; resized and moved cells are
# counted against the same limit by the project's census
[[goal]]
figure = "eco_cells_added_removed"
value = "cells_added + cells_removed"
max = 1860
