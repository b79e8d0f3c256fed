read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# Bank 2 goes 0.27 um left, five sites, across the 0.23 um between its back and that of bank 1. It
# stays on the site and row grid, and the gap it leaves on its right holds no cell.
set bank [$block findInst u_retransmit_manager.u_bank2.u_macro]
lassign [$bank getLocation] x y
set x [expr {$x - [ord::microns_to_dbu 0.27]}]
$bank setPlacementStatus PLACED
$bank setLocation $x $y
$bank setPlacementStatus FIRM
puts "Bank 2 moved to [ord::dbu_to_microns $x], [ord::dbu_to_microns $y] um"

write_db $::env(EDITED_ODB)
