# Power grid: Metal1 rails, Metal5 across the SRAMs, TopMetal1 up and down as the block's supply pins
source $::env(FLOW_DIR)/setup.tcl
load_stage 2_1_floorplan

# Supplies, the SRAMs' periphery and array included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid. The rails reach TopMetal1 by via stacks; Metal5 would run alongside the rails
# and join nothing there, so it is laid over the SRAMs alone. TopMetal2 stays free for the chip,
# which straps across the TopMetal1 stripes.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 4.0 -pitch 75.6 -offset 20.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAMs: their supply pins run up and down on Metal4, so Metal5 stripes cross them. A pitch of
# 20 um puts a VDD stripe across the 39 um of periphery supply at the pin edge.
define_pdn_grid -name sram -macro -cells $macro_masters -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 1.6 -spacing 1.6 -pitch 20.16 -offset 5.04
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_2_pdn
