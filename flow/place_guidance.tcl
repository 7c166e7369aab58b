# Density guidance for global placement

# Centre column below the wings
# The column holds the capture buffers, the distribution, the estimator and
# the sequencer, whose wires pull cells in from both wings, and the final
# revision adds its SINR datapath there. A partial blockage over the column
# lowers the density that global placement allows there; it is lifted before
# detailed placement, which would take it as a full one.
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set west [$core xMin]
set east [$core xMax]
foreach inst [$block getInsts] {
  if {![string match RM_IHPSG13_1P_* [[$inst getMaster] getName]] || ![string match *u_lane.* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] < $middle} {
    set west [expr {max($west, [$box xMax])}]
  } elseif {[$box xMin] > $middle} {
    set east [expr {min($east, [$box xMin])}]
  }
}
set blockage [odb::dbBlockage_create $block $west [$core yMin] $east [$core yMax]]
$blockage setMaxDensity $::env(NCM_CENTER_DENSITY)
puts [format "guidance: centre column %.1f to %.1f um at most %s%% dense in global placement" \
  [ord::dbu_to_microns $west] [ord::dbu_to_microns $east] $::env(NCM_CENTER_DENSITY)]
