# Spare cells

set block [ord::get_db_block]
set db [ord::get_db]

# Cluster contents
# Kind, master, count and the tie cell on its inputs. The diode stays open
# for a metal change to connect, and the flip-flop's clock, data, scan and
# reset pins all go to the low tie: held in reset, its state is 0 from power
# on whatever the rest of the cluster does.
set spare_kinds {
  flop   sg13g2_sdfrbpq_1     1 low
  mux2   sg13g2_mux2_1        2 low
  xor2   sg13g2_xor2_1        1 low
  xnor2  sg13g2_xnor2_1       1 low
  delay  sg13g2_dlygate4sd3_1 1 low
  and2   sg13g2_and2_1        3 high
  or2    sg13g2_or2_1         3 low
  a21oi  sg13g2_a21oi_1       2 high
  o21ai  sg13g2_o21ai_1       2 low
  nand2  sg13g2_nand2_1       4 high
  nor2   sg13g2_nor2_1        4 low
  tiehi  sg13g2_tiehi         1 {}
  tielo  sg13g2_tielo         1 {}
  buf2   sg13g2_buf_2         1 low
  buf1   sg13g2_buf_1         1 low
  inv    sg13g2_inv_1         4 low
  diode  sg13g2_antennanp     1 {}
}
set spare_rows_per_cluster 3
set spare_clearance [ord::microns_to_dbu 10.0]

# Grid and extra clusters
set grid_columns $::env(NCM_SPARE_COLUMNS)
set grid_lines $::env(NCM_SPARE_LINES)
set extra_count $::env(NCM_SPARE_EXTRA)
set extra_offset [ord::microns_to_dbu $::env(NCM_SPARE_EXTRA_OFFSET)]

# Rows by height
set site_width 0
set row_height 0
set rows_at {}
foreach row [$block getRows] {
  set site [$row getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  lassign [$row getOrigin] x y
  set high [expr {$x + [$row getSiteCount] * [$row getSpacing]}]
  dict lappend rows_at $y [list $x $high [$row getOrient]]
}
set heights [lsort -integer [dict keys $rows_at]]

# Cluster footprint
set cluster_cells {}
set cluster_width 0
foreach {kind master count tie} $spare_kinds {
  set width [[$db findMaster $master] getWidth]
  for {set i 0} {$i < $count} {incr i} {
    set suffix [expr {$count > 1 ? "_$i" : ""}]
    lappend cluster_cells [list $kind$suffix $master $tie $width]
    incr cluster_width $width
  }
}
set row_width [expr {int(ceil(double($cluster_width) / $spare_rows_per_cluster / $site_width) + 2) * $site_width}]
set cluster_height [expr {$spare_rows_per_cluster * $row_height}]
puts [format "spares: %d cells a cluster, %.2f x %.2f um" [llength $cluster_cells] \
  [ord::dbu_to_microns $row_width] [ord::dbu_to_microns $cluster_height]]

# Obstacles: fixed cells and hard blockages
set obstacles {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc spare_clear {box obstacles margin} {
  lassign $box x0 y0 x1 y1
  foreach other $obstacles {
    lassign $other a0 b0 a1 b1
    if {$x0 < $a1 + $margin && $a0 < $x1 + $margin && $y0 < $b1 + $margin && $b0 < $y1 + $margin} {
      return 0
    }
  }
  return 1
}

# Spans that a stack of rows shares from a given height
proc spare_spans {rows_at heights index count row_height} {
  set base [lindex $heights $index]
  set spans {{-Inf Inf}}
  for {set k 0} {$k < $count} {incr k} {
    set y [expr {$base + $k * $row_height}]
    if {[lindex $heights [expr {$index + $k}]] != $y} {
      return {}
    }
    set shared {}
    foreach span $spans {
      foreach piece [dict get $rows_at $y] {
        set low [expr {max([lindex $span 0], [lindex $piece 0])}]
        set high [expr {min([lindex $span 1], [lindex $piece 1])}]
        if {$high > $low} {
          lappend shared [list $low $high]
        }
      }
    }
    set spans $shared
  }
  return $spans
}

# Free place for a cluster nearest a target
# Every stack of rows is tried, and on each the site nearest the target and
# a few steps either side of it; the closest free box wins. The flow sources
# this file inside a procedure, so the settings are taken from the caller.
proc spare_find {target_x target_y} {
  foreach shared {rows_at heights spare_rows_per_cluster row_height row_width cluster_height site_width obstacles
    spare_clearance} {
    upvar 1 $shared $shared
  }
  set best {}
  set best_cost Inf
  set step [expr {$row_width + $spare_clearance}]
  for {set index 0} {$index + $spare_rows_per_cluster <= [llength $heights]} {incr index} {
    set y [lindex $heights $index]
    set dy [expr {abs($y + $cluster_height / 2 - $target_y)}]
    if {$dy >= $best_cost} {
      continue
    }
    set start [expr {$target_x - $row_width / 2}]
    foreach span [spare_spans $rows_at $heights $index $spare_rows_per_cluster $row_height] {
      lassign $span low high
      if {$high - $low < $row_width} {
        continue
      }
      foreach shift {0 -1 1 -2 2 -3 3 -4 4} {
        set x [expr {$start + $shift * $step}]
        set x [expr {max($low, min($high - $row_width, $x))}]
        set x [expr {$low + (($x - $low) / $site_width) * $site_width}]
        set box [list $x $y [expr {$x + $row_width}] [expr {$y + $cluster_height}]]
        if {![spare_clear $box $obstacles $spare_clearance]} {
          continue
        }
        set cost [expr {abs($x + $row_width / 2 - $target_x) + $dy}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best $box
        }
      }
    }
  }
  if {$best eq {}} {
    error "spares: no free place near [ord::dbu_to_microns $target_x] [ord::dbu_to_microns $target_y] um"
  }
  return $best
}

# Build one cluster in a box
proc spare_build {name box} {
  foreach shared {block db cluster_cells rows_at row_width row_height cluster_height obstacles} {
    upvar 1 $shared $shared
  }
  lassign $box x0 y0
  set nets [dict create high [odb::dbNet_create $block spare_${name}_high] \
    low [odb::dbNet_create $block spare_${name}_low]]
  set x $x0
  set y $y0
  set cells {}
  foreach cell $cluster_cells {
    lassign $cell kind master tie width
    if {$x + $width > $x0 + $row_width} {
      set x $x0
      set y [expr {$y + $row_height}]
      if {$y >= $y0 + $cluster_height} {
        error "spares: cluster $name overflows its box"
      }
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] spare_${name}_$kind]
    $inst setOrient [lindex [dict get $rows_at $y] 0 2]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend cells $inst
    incr x $width

    # Tie the inputs, or give the tie cell its net
    if {$master eq "sg13g2_tiehi"} {
      [$inst findITerm L_HI] connect [dict get $nets high]
    } elseif {$master eq "sg13g2_tielo"} {
      [$inst findITerm L_LO] connect [dict get $nets low]
    } elseif {$tie ne {}} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [dict get $nets $tie]
        }
      }
    }
  }
  lappend obstacles $box
  return $cells
}

# Targets beside the units where report format changes land
# The estimator's cells outside the averager, the averager's output code
# registers and the register file's flip-flops (the sequencer's own, outside
# its control and table) each give a centre of gravity.
proc spare_centre {block include exclude} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp $include $name] || ($exclude ne {} && [regexp $exclude $name])} {
      continue
    }
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  if {!$count} {
    error "spares: no cell matches $include"
  }
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}] $count
}

set regions [list \
  est [spare_centre $block {^u_est\.} {^u_est\.u_averager\.}] \
  avg [spare_centre $block {^u_est\.u_averager\.(rsrp|rsrq|sinr)_code\\?\[} {}] \
  reg [spare_centre $block {^u_seq\.[^.]*\$_DFF} {}]]

set targets {}
dict for {region centre} $regions {
  lassign $centre x y count
  puts [format "spares: %s centre at %.1f %.1f um, from %d cells" $region [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns $y] $count]
  set offsets {{-1 -1} {1 -1} {-1 1} {1 1} {0 -2} {0 2} {-2 0} {2 0}}
  for {set i 0} {$i < $extra_count} {incr i} {
    lassign [lindex $offsets $i] dx dy
    lappend targets $region$i [expr {$x + $dx * $extra_offset}] [expr {$y + $dy * $extra_offset}]
  }
}

# Grid over both logic bands
# The bands are the gaps between the macro rows of the west wing, found on
# a vertical line through its middle; each gets its lines at even steps.
set core [$block getCoreArea]
set probe [expr {[$core xMin] + [$core dx] / 4}]
set macro_spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box xMin] <= $probe && $probe <= [$box xMax]} {
      lappend macro_spans [list [$box yMin] [$box yMax]]
    }
  }
}
set bands {}
set top [$core yMin]
foreach span [lsort -integer -index 0 $macro_spans] {
  lassign $span low high
  if {$low - $top > [ord::microns_to_dbu 100]} {
    lappend bands [list $top $low]
  }
  set top [expr {max($top, $high)}]
}
if {[llength $bands] != 2} {
  error "spares: found [llength $bands] logic bands, the floorplan has 2"
}
set column_pitch [expr {[$core dx] / $grid_columns}]
set band_index 0
foreach band $bands {
  lassign $band low high
  set line_pitch [expr {($high - $low) / $grid_lines}]
  for {set line 0} {$line < $grid_lines} {incr line} {
    set y [expr {$low + ($line * 2 + 1) * $line_pitch / 2}]
    for {set column 0} {$column < $grid_columns} {incr column} {
      set x [expr {[$core xMin] + ($column * 2 + 1) * $column_pitch / 2}]
      lappend targets [format "g%d%d%02d" $band_index $line $column] $x $y
    }
  }
  incr band_index
}

# Sites by query
# With NCM_SPARE_SITES set to query, each cluster goes to the free box within
# a search radius of its target where it displaces least: few placed cells
# under and around it, and no register endpoint of low setup slack nearby.
# Clusters dropped onto dense logic on critical paths pushed those cells
# aside in legalization and cost the final revision 0.18 ns of setup.
set spare_sites grid
if {[info exists ::env(NCM_SPARE_SITES)]} {
  set spare_sites $::env(NCM_SPARE_SITES)
}
if {$spare_sites eq "query"} {
  set bin [ord::microns_to_dbu 20.0]
  set halo [ord::microns_to_dbu $::env(NCM_SPARE_HALO)]
  set reach [ord::microns_to_dbu $::env(NCM_SPARE_SLACK_REACH)]
  set search [ord::microns_to_dbu $::env(NCM_SPARE_SEARCH)]
  set slack_floor $::env(NCM_SPARE_SLACK_FLOOR)

  # Bin the placed cells' area
  set cell_area {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    set box [$inst getBBox]
    set key "[expr {([$box xMin] + [$box xMax]) / 2 / $bin}] [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]"
    dict incr cell_area $key [expr {[$master getWidth] * [$master getHeight]}]
  }

  # Bin the register endpoints by their worst setup slack
  set endpoint_slack {}
  foreach pin [all_registers -data_pins -edge_triggered] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack]} {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {$inst eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    set key "[expr {$x / $bin}] [expr {$y / $bin}]"
    if {![dict exists $endpoint_slack $key] || $slack < [dict get $endpoint_slack $key]} {
      dict set endpoint_slack $key $slack
    }
  }

  proc spare_site_cost {box} {
    foreach shared {bin halo reach cell_area endpoint_slack slack_floor} {
      upvar 1 $shared $shared
    }
    lassign $box x0 y0 x1 y1
    set area 0
    for {set i [expr {($x0 - $halo) / $bin}]} {$i <= ($x1 + $halo) / $bin} {incr i} {
      for {set j [expr {($y0 - $halo) / $bin}]} {$j <= ($y1 + $halo) / $bin} {incr j} {
        if {[dict exists $cell_area "$i $j"]} {
          incr area [dict get $cell_area "$i $j"]
        }
      }
    }
    set window [expr {double($x1 - $x0 + 2 * $halo) * ($y1 - $y0 + 2 * $halo)}]
    set worst Inf
    for {set i [expr {($x0 - $reach) / $bin}]} {$i <= ($x1 + $reach) / $bin} {incr i} {
      for {set j [expr {($y0 - $reach) / $bin}]} {$j <= ($y1 + $reach) / $bin} {incr j} {
        if {[dict exists $endpoint_slack "$i $j"]} {
          set worst [expr {min($worst, [dict get $endpoint_slack "$i $j"])}]
        }
      }
    }
    set density [expr {$area / $window}]
    set shortfall [expr {$worst < $slack_floor ? $slack_floor - $worst : 0.0}]
    list [expr {$density + $shortfall}] $density $worst
  }
}

# Place and build every cluster
set spare_cells {}
set report [open $::env(REPORTS_DIR)/spares.rpt w]
puts $report [format "%-8s %10s %10s %10s %10s %8s %8s" cluster target_x target_y x y density slack]
foreach {name x y} $targets {
  set box [spare_find $x $y]
  set density {}
  set slack {}
  if {$spare_sites eq "query"} {
    set step [expr {$search / 2}]
    set best_cost Inf
    foreach dx {0 -1 1 -2 2} {
      foreach dy {0 -1 1 -2 2} {
        set candidate [spare_find [expr {$x + $dx * $step}] [expr {$y + $dy * $step}]]
        lassign [spare_site_cost $candidate] cost candidate_density candidate_slack
        set distance [expr {(abs([lindex $candidate 0] - $x) + abs([lindex $candidate 1] - $y)) / double($search)}]
        set cost [expr {$cost + 0.05 * $distance}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set box $candidate
          set density [format %.2f $candidate_density]
          set slack [format %.3f $candidate_slack]
        }
      }
    }
  }
  lappend spare_cells {*}[spare_build $name $box]
  puts $report [format "%-8s %10.2f %10.2f %10.2f %10.2f %8s %8s" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] \
    [ord::dbu_to_microns [lindex $box 0]] [ord::dbu_to_microns [lindex $box 1]] $density $slack]
}
close $report

# Supplies
global_connect

# Keep every gate and tie through repair
# The flip-flops stay free: the tree builder stops at a kept flip-flop, and
# with its clock pin tied it is no sink anyway.
set kept 0
foreach inst $spare_cells {
  if {[[$inst getMaster] getName] ne "sg13g2_sdfrbpq_1"} {
    $inst setDoNotTouch 1
    incr kept
  }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

set area 0
foreach inst $spare_cells {
  set master [$inst getMaster]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
puts [format "spares: %d clusters, %d cells (%d kept), %.0f um2" [expr {[llength $targets] / 3}] \
  [llength $spare_cells] $kept [expr {$area / [$block getDbUnitsPerMicron] ** 2}]]
