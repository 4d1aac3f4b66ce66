add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and metal5 in the strip, topmetal1 in the strip, topmetal2 over all
define_pdn_grid -name core -voltage_domains CORE -pins $grid_pin_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 {*}[strap_options $metal5_strap]
add_pdn_stripe -grid core -layer TopMetal1 {*}[strap_options $topmetal1_strap]
add_pdn_stripe -grid core -layer TopMetal2 {*}[strap_options $topmetal2_strap]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# metal5 over each fifo memory, across its metal4 supply pins
define_pdn_grid -macro -name memories -cells $memory_master -grid_over_boundary
add_pdn_stripe -grid memories -layer Metal5 {*}[strap_options $memory_metal5_strap]
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

# the partitions' topmetal1 supply pins join the topmetal2 straps that cross them
define_pdn_grid -macro -name partitions -cells $partition_master -grid_over_boundary
add_pdn_connect -grid partitions -layers {TopMetal1 TopMetal2}

pdngen
