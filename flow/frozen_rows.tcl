# Rows of the frozen floorplan

# Keep the rows as the base revision cut them
set rows [llength [[ord::get_db_block] getRows]]
puts "frozen: $rows rows from the base floorplan"
