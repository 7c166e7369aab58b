# Floorplan arithmetic of ncm

set ::ncm_macro_64x64 RM_IHPSG13_1P_64x64_c2_bm_bist
set ::ncm_macro_256x32 RM_IHPSG13_1P_256x32_c2_bm_bist
set ::ncm_site_width 0.48
set ::ncm_row_height 3.78
set ::ncm_vertical_pitch 0.48
set ::ncm_horizontal_pitch 0.42

proc ncm_setting {name} {
  return $::env(NCM_$name)
}

proc ncm_snap {value pitch origin} {
  expr {$origin + floor(($value - $origin) / $pitch + 1e-6) * $pitch}
}

# Macros by role
# Lane macros carry the lane number in their hierarchy; within a lane the
# four sort by name into pair A (first two) and pair B. Capture buffers sort
# by name too, and the one 64x64 macro outside the lanes is the table.
proc ncm_find_macros {block} {
  set lanes {}
  set buffers {}
  set others {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    set name [$inst getName]
    switch -- [$master getName] \
      $::ncm_macro_64x64 {
        if {[regexp {lane\\?\[(\d+)\\?\]} $name -> lane]} {
          dict lappend lanes $lane $inst
        } else {
          lappend others $inst
        }
      } \
      $::ncm_macro_256x32 {
        lappend buffers $inst
      } \
      default {
        error "floorplan: macro $name of [$master getName] has no place in the plan"
      }
  }

  set roles {}
  if {[dict size $lanes] != 4} {
    error "floorplan: found [dict size $lanes] lanes with macros, the plan has 4"
  }
  dict for {lane insts} $lanes {
    set sorted [lsort -command ncm_compare_names $insts]
    if {[llength $sorted] != 4} {
      error "floorplan: lane $lane has [llength $sorted] macros, the plan has 4"
    }
    foreach inst $sorted role [list lane${lane}_a0 lane${lane}_a1 lane${lane}_b0 lane${lane}_b1] {
      dict set roles $role $inst
    }
  }
  set sorted [lsort -command ncm_compare_names $buffers]
  if {[llength $sorted] != 3} {
    error "floorplan: found [llength $sorted] capture buffers, the plan has 3"
  }
  foreach inst $sorted role {buffer0 buffer1 buffer2} {
    dict set roles $role $inst
  }
  if {[llength $others] != 1} {
    error "floorplan: found [llength $others] 64x64 macros outside the lanes, the plan has 1"
  }
  dict set roles table [lindex $others 0]
  return $roles
}

proc ncm_macro_size {name} {
  set master [[ord::get_db] findMaster $name]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

proc ncm_compare_names {a b} {
  string compare -nocase [$a getName] [$b getName]
}

# Positions from the core box
# Rows from north to south: N (pins south), C1 (pins north) back to back with
# C2 (pins south), S (pins north). The wings hold the lanes' pairs, the
# centre column the capture buffers and the table, with a channel free of
# macros from the RE pins down to the AXI pins.
proc ncm_layout {lx ly ux uy} {
  lassign [ncm_macro_size $::ncm_macro_64x64] wide_width wide_height
  lassign [ncm_macro_size $::ncm_macro_256x32] buffer_width buffer_height
  set pair_gap [ncm_setting PAIR_GAP]
  set center_gap [ncm_setting CENTER_GAP]
  set side_channel [ncm_setting SIDE_CHANNEL]
  set channel [ncm_setting CENTER_CHANNEL]
  set row_gap [ncm_setting ROW_GAP]
  set band_share [ncm_setting BAND_B_SHARE]

  # Wings and centre column
  set wing [expr {2 * $wide_width + $pair_gap}]
  set center_lx [expr {$lx + $wing + $center_gap}]
  set center_ux [expr {$ux - $wing - $center_gap}]
  set middle [expr {($lx + $ux) / 2.0}]

  # Channel: at the middle where the table fits west of it
  set channel_lx [expr {max($middle - $channel / 2.0, $center_lx + $wide_width + $center_gap)}]
  set channel_lx [ncm_snap $channel_lx $::ncm_site_width $lx]
  set channel_ux [expr {$channel_lx + $channel}]
  if {$channel_ux + $center_gap + $buffer_width > $center_ux + 1e-6} {
    error [format "floorplan: core %.2f um wide is too narrow for the centre column" [expr {$ux - $lx}]]
  }

  # Row heights
  set free [expr {($uy - $ly) - 4 * $wide_height - $row_gap}]
  set band_b [expr {$free * $band_share}]
  set row_n [ncm_snap [expr {$uy - $wide_height}] $::ncm_row_height $ly]
  set row_n_buffer [ncm_snap [expr {$uy - $buffer_height}] $::ncm_row_height $ly]
  set c1_top [expr {$uy - $wide_height - $band_b}]
  set row_c1 [ncm_snap [expr {$c1_top - $wide_height}] $::ncm_row_height $ly]
  set row_c1_buffer [expr {$row_c1 + $wide_height - $buffer_height}]
  set row_c2 [ncm_snap [expr {$row_c1 - $row_gap - $wide_height}] $::ncm_row_height $ly]
  set row_s $ly

  # Columns
  set west_outer [ncm_snap $lx $::ncm_site_width $lx]
  set west_inner [ncm_snap [expr {$lx + $wide_width + $pair_gap}] $::ncm_site_width $lx]
  set east_inner [ncm_snap [expr {$ux - $wing}] $::ncm_site_width $lx]
  set east_outer [ncm_snap [expr {$ux - $wide_width}] $::ncm_site_width $lx]
  set inset_west_outer [ncm_snap [expr {$lx + $side_channel}] $::ncm_site_width $lx]
  set inset_west_inner [ncm_snap [expr {$lx + $side_channel + $wide_width + $pair_gap}] $::ncm_site_width $lx]
  set inset_east_inner [ncm_snap [expr {$ux - $side_channel - $wing}] $::ncm_site_width $lx]
  set inset_east_outer [ncm_snap [expr {$ux - $side_channel - $wide_width}] $::ncm_site_width $lx]
  set buffer_west [ncm_snap [expr {$channel_lx - $center_gap - $buffer_width}] $::ncm_site_width $lx]
  set buffer_east [ncm_snap [expr {$channel_ux + $center_gap}] $::ncm_site_width $lx]
  set table_x [ncm_snap [expr {$channel_lx - $center_gap - $wide_width}] $::ncm_site_width $lx]

  set macro [dict create \
    lane0_a0 [list $west_outer $row_n R0] \
    lane0_a1 [list $west_inner $row_n R0] \
    lane1_a0 [list $east_inner $row_n R0] \
    lane1_a1 [list $east_outer $row_n R0] \
    buffer0 [list $buffer_west $row_n_buffer R0] \
    buffer1 [list $buffer_east $row_n_buffer R0] \
    lane0_b0 [list $inset_west_outer $row_c1 MX] \
    lane0_b1 [list $inset_west_inner $row_c1 MX] \
    lane1_b0 [list $inset_east_inner $row_c1 MX] \
    lane1_b1 [list $inset_east_outer $row_c1 MX] \
    buffer2 [list $buffer_west $row_c1_buffer MX] \
    lane2_a0 [list $inset_west_outer $row_c2 R0] \
    lane2_a1 [list $inset_west_inner $row_c2 R0] \
    lane3_a0 [list $inset_east_inner $row_c2 R0] \
    lane3_a1 [list $inset_east_outer $row_c2 R0] \
    lane2_b0 [list $west_outer $row_s MX] \
    lane2_b1 [list $west_inner $row_s MX] \
    table [list $table_x $row_s MX] \
    lane3_b0 [list $east_inner $row_s MX] \
    lane3_b1 [list $east_outer $row_s MX]]

  # Pin edges
  return [dict create macro $macro \
    channel [list $channel_lx $channel_ux] \
    axi [list $channel_lx [expr {$center_ux + $center_gap}]] \
    west [list [expr {$row_s + $wide_height}] $row_n] \
    halo [ncm_setting HALO]]
}

proc ncm_blockage {block x0 y0 x1 y1} {
  set die [$block getDieArea]
  set x0 [expr {max($x0, [ord::dbu_to_microns [$die xMin]])}]
  set y0 [expr {max($y0, [ord::dbu_to_microns [$die yMin]])}]
  set x1 [expr {min($x1, [ord::dbu_to_microns [$die xMax]])}]
  set y1 [expr {min($y1, [ord::dbu_to_microns [$die yMax]])}]
  odb::dbBlockage_create $block \
    [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
}

# Pins by edge
# RE link in the north end of the channel, AXI and the interrupt in its south
# end, clocks, resets, test and scan on the west edge between rows N and S,
# the clocks in the middle.
proc ncm_port_names {block pattern} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name] && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
      lappend names $name
    }
  }
  lsort -dictionary $names
}

proc ncm_spread {names from to pitch} {
  set count [llength $names]
  if {$count == 0} {
    return {}
  }
  set step [expr {floor(($to - $from) / $count / $pitch) * $pitch}]
  if {$step < 2 * $pitch} {
    error [format "floorplan: %d pins do not fit between %.2f and %.2f" $count $from $to]
  }
  set first [expr {ceil(($from + $step / 2.0) / $pitch) * $pitch}]
  set places {}
  for {set i 0} {$i < $count} {incr i} {
    lappend places [expr {$first + $i * $step}]
  }
  return $places
}

proc ncm_place_pins {block layout} {
  set die [$block getDieArea]
  set die_lx [ord::dbu_to_microns [$die xMin]]
  set die_ly [ord::dbu_to_microns [$die yMin]]
  set die_uy [ord::dbu_to_microns [$die yMax]]

  set north [ncm_port_names $block re_*]
  set south [concat [ncm_port_names $block s_axi_*] [ncm_port_names $block irq_done]]
  set west {}
  foreach pattern {scan_in* clk axi_clk rst_n axi_rst_n test_mode scan_en scan_out*} {
    set west [concat $west [ncm_port_names $block $pattern]]
  }
  set placed [llength [concat $north $south $west]]
  set all [llength [ncm_port_names $block *]]
  if {$placed != $all} {
    error "floorplan: $placed of $all ports have an edge in the plan"
  }

  lassign [dict get $layout channel] x0 x1
  foreach name $north x [ncm_spread $north $x0 $x1 $::ncm_vertical_pitch] {
    place_pin -pin_name $name -layer Metal2 -location [list $x $die_uy] -force_to_die_boundary
  }
  lassign [dict get $layout axi] x0 x1
  foreach name $south x [ncm_spread $south $x0 $x1 $::ncm_vertical_pitch] {
    place_pin -pin_name $name -layer Metal2 -location [list $x $die_ly] -force_to_die_boundary
  }
  lassign [dict get $layout west] y0 y1
  foreach name $west y [ncm_spread $west $y0 $y1 $::ncm_horizontal_pitch] {
    place_pin -pin_name $name -layer Metal3 -location [list $die_lx $y] -force_to_die_boundary
  }
  puts "floorplan: placed [llength $north] pins north, [llength $south] south, [llength $west] west"
}
