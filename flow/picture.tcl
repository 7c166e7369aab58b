# Layout picture from a DEF
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef
read_lef $sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_def $::env(NCM_DEF)

# Cells and macros without the supply grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# Draw the whole die
set box [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
  [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
save_image -area $area -width 1400 $::env(NCM_PICTURE)
puts "picture: wrote $::env(NCM_PICTURE)"
