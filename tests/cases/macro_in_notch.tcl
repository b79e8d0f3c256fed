read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# Bank 3 goes up into the notch, on the site and row grid and clear of every cell. It stays inside the
# bounding box of the die, so only a check against the L itself finds it outside.
set bank [$block findInst u_retransmit_manager.u_bank3.u_macro]
set row [lindex [$block getRows] 0]
lassign [$row getOrigin] row_x row_y
set row_height [[$row getSite] getHeight]
set notch_bottom [lindex [lsort -integer -unique [lmap point [[$block getDieAreaPolygon] getPoints] { lindex $point 1 }]] 1]
set y [expr {$row_y + (($notch_bottom - $row_y) / $row_height + 1) * $row_height}]
lassign [$bank getLocation] x
$bank setPlacementStatus PLACED
$bank setLocation $x $y
$bank setPlacementStatus FIRM
puts "Bank 3 moved to [ord::dbu_to_microns $x], [ord::dbu_to_microns $y] um"

write_db $::env(EDITED_ODB)
