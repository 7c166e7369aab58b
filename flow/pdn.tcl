# Power grid of ncm

source $::env(NCM_ROOT)/flow/supply.tcl

# Standard-cell grid
# Each rail reaches the TopMetal1 straps, the block's supply pins, by its own
# via stack. The grid generator drops any stack that comes within spacing of a
# Metal5 strap, of either net, and then stops on the rail left unconnected.
# So the Metal5 straps lie midway between two rails and are no wider than
# 2.8 um, which keeps them clear of both rails' stacks.
define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width $::env(NCM_PDN_M5_WIDTH) \
  -pitch $::env(NCM_PDN_M5_PITCH) -offset $::env(NCM_PDN_M5_OFFSET)
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $::env(NCM_PDN_TM1_WIDTH) \
  -pitch $::env(NCM_PDN_TM1_PITCH) -offset $::env(NCM_PDN_TM1_OFFSET)
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# SRAM grid
# The macros bring their supplies up on Metal4 columns; east-west Metal5
# straps across each macro meet them and the TopMetal1 straps above.
define_pdn_grid -name sram_grid -macro -voltage_domains CORE \
  -cells {RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} \
  -halo $::env(NCM_HALO) -grid_over_boundary
add_pdn_stripe -grid sram_grid -layer Metal5 -width $::env(NCM_PDN_SRAM_WIDTH) \
  -pitch $::env(NCM_PDN_SRAM_PITCH) -offset $::env(NCM_PDN_SRAM_OFFSET)
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}
