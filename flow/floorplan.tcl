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
# A narrow hard ring keeps cells from abutting the macro. Along the pin edge
# a deeper partial blockage leaves room for the read-data flops at the pins
# while holding the density down where all the pin wires leave.
set halo [dict get $layout halo]
set band [dict get $layout pin_band]
set density [dict get $layout pin_band_density]
dict for {role inst} $macros {
  set box [$inst getBBox]
  set x0 [expr {[ord::dbu_to_microns [$box xMin]] - $halo}]
  set y0 [expr {[ord::dbu_to_microns [$box yMin]] - $halo}]
  set x1 [expr {[ord::dbu_to_microns [$box xMax]] + $halo}]
  set y1 [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]
  ncm_blockage $block $x0 $y0 $x1 $y1 0
  if {[$inst getOrient] eq "R0"} {
    ncm_blockage $block $x0 [expr {$y0 - $band}] $x1 $y0 $density
  } else {
    ncm_blockage $block $x0 $y1 $x1 [expr {$y1 + $band}] $density
  }
}

# Place the pins
ncm_place_pins $block $layout
