# Floorplan of ncm: macro rows, pins and keep-outs

source $::env(NCM_ROOT)/flow/layout.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set layout [ncm_layout [ord::dbu_to_microns [$core xMin]] [ord::dbu_to_microns [$core yMin]] \
  [ord::dbu_to_microns [$core xMax]] [ord::dbu_to_microns [$core yMax]]]

# Find the macros
set macros [ncm_find_macros $block]
puts "floorplan: [dict size $macros] macros by role"

# Place the macros
dict for {role inst} $macros {
  lassign [dict get $layout macro $role] x y orient
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %-12s %-8s %4s at %9.3f %8.3f  %s" $role \
    [[$inst getMaster] getName] $orient $x $y [$inst getName]]
}

# Keep cells off the macro edges
# A narrow hard ring keeps cells from abutting the macro, and nothing more:
# the read-data flops and hold cells sit in the rows at the pin edge.
set halo [dict get $layout halo]
dict for {role inst} $macros {
  set box [$inst getBBox]
  set x0 [expr {[ord::dbu_to_microns [$box xMin]] - $halo}]
  set y0 [expr {[ord::dbu_to_microns [$box yMin]] - $halo}]
  set x1 [expr {[ord::dbu_to_microns [$box xMax]] + $halo}]
  set y1 [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]
  ncm_blockage $block $x0 $y0 $x1 $y1
}

# Place the pins
ncm_place_pins $block $layout
