# Power grid of ncm

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# Rails on Metal1 and north-south straps on TopMetal1, which are the block's
# supply pins. Metal5 straps between the rails and TopMetal1 would cut the
# rails' via stacks, so Metal5 carries supply over the macros only.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -pitch 7.56 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}

# SRAM grid
# The macros bring their supplies up on Metal4 columns; east-west Metal5
# straps across each macro row meet them and the TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -voltage_domains CORE \
  -cells {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -halo {2 2 2 2} -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width 2.0 -pitch 16.0 -offset 3.0
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
