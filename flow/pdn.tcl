# GLOBAL CONNECTIONS
# The SRAMs' VDDARRAY! joins VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal5 straps sit between the Metal1 rails, at row middles, so that the two never overlap. The rails reach
# TopMetal1 through via stacks two cuts wide, which keep Metal2 to Metal4 open under the wide straps.
# TopMetal1 straps are the block's supply pins. TopMetal2 is left to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width 2.2 -pitch 75.6 -spacing 35.6 -offset 17.01
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -pitch 75.6 -spacing 31.8 -offset 18.9
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRIDS
# Metal5 straps cross the macros' upright Metal4 supply pins (VDD!, VDDARRAY!, VSS!). At an 18.9 um pitch two
# VDD straps cross the 38.8 um periphery band where VDD! runs, and the rest cross VDDARRAY!.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.2 -pitch 18.9 -spacing 7.25 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
