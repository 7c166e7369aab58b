# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Scan twins of the flops
set scan_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Scan enable net
set enable [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
  set enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $enable
}

# Swap each flop for its scan twin
# The masters differ in pins, so each flop is made anew under its own name:
# the new instance takes the old one's nets, the old one goes, and the new
# one is renamed. The scan data pin stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $name]} {
    continue
  }
  set twin [$db findMaster [dict get $scan_twins $name]]
  set old_name [$inst getName]
  set scan [odb::dbInst_create $block $twin "${old_name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      set pin [[$iterm getMTerm] getName]
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SCE] connect $enable
  odb::dbInst_destroy $inst
  $scan rename $old_name
  incr swapped
}
puts "scan: swapped $swapped flops for scan flops"
