# derived libraries and extraction rules (make kit-update); make passes the
# derived kit's folder, which lies outside a checkout whose build folder is inside it.
# The sign-off spreads the installed kit's capacitance to 1.12 at the slow and
# 0.88 at the fast corner but takes own rules as given, so the derived rules
# come in three copies with that spread (make kit-eco-rules).
# The banned cells alone, from the installed kit, serve only to read the frozen
# netlist that [frozen] and equiv compare with; the ECO's own netlist has none.
[vars]
kit = "build/kit_update"

[[corner]]
name = "slow_1p08V_125C"
rc = "max"
lib = "$kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib"
extra_lib = "build/kit_eco/frozen_cells/sg13g2_banned_slow_1p08V_125C.lib"
rcx = "build/kit_eco/corner_rules/rcx_patterns.max.rules"

[[corner]]
name = "typ_1p20V_25C"
rc = "nom"
lib = "$kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
extra_lib = "build/kit_eco/frozen_cells/sg13g2_banned_typ_1p20V_25C.lib"
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "fast_1p32V_m40C"
rc = "min"
lib = "$kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"
extra_lib = "build/kit_eco/frozen_cells/sg13g2_banned_fast_1p32V_m40C.lib"
rcx = "build/kit_eco/corner_rules/rcx_patterns.min.rules"
