# Before detailed placement

# Lift the partial blockages of global placement
set block [ord::get_db_block]
set count 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr count
  }
}
puts "guidance: lifted $count partial blockages"

# Spare cells, fixed before the detailed placer runs
if {[info exists ::env(NCM_SPARES)] && $::env(NCM_SPARES)} {
  source $::env(NCM_ROOT)/flow/spares.tcl
}
