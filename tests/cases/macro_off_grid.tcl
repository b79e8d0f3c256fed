read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# The transmit state SRAM goes up by 54 nm: off the row grid by more than the one M4 pitch (48 nm)
# that macro placement may lift a macro by, and still clear of every cell.
set macro [$block findInst u_state_store.u_transmit_state_ram.u_macro]
lassign [$macro getLocation] x y
set y [expr {$y + [ord::microns_to_dbu 0.054]}]
$macro setPlacementStatus PLACED
$macro setLocation $x $y
$macro setPlacementStatus FIRM
puts "Transmit state SRAM moved to [ord::dbu_to_microns $x], [ord::dbu_to_microns $y] um"

write_db $::env(EDITED_ODB)
