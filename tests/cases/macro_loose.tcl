read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# The receive state SRAM stays where it is, but only PLACED, so that placement may move it.
set macro [$block findInst u_state_store.u_receive_state_ram.u_macro]
$macro setPlacementStatus PLACED
puts "Receive state SRAM left [$macro getPlacementStatus]"

write_db $::env(EDITED_ODB)
