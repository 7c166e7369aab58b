# Supply nets of the frozen floorplan

# Create the supply nets and pins
# The netlist has no supply nets, and the floorplan's DEF brings its grid
# only into nets and pins that exist.
set block [ord::get_db_block]
foreach {name type} {VDD POWER VSS GROUND} {
  set net [odb::dbNet_create $block $name]
  $net setSpecial
  $net setSigType $type
  set pin [odb::dbBTerm_create $net $name]
  $pin setIoType INOUT
  $pin setSigType $type
}
puts "frozen: supply nets VDD and VSS ready for $::env(FLOORPLAN_DEF)"
