read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# The lower payload buffer macro taken out of the layout, with its connections.
set macro [$block findInst u_payload_buffer.u_ram.u_macro_low]
odb::dbInst_destroy $macro
puts "Lower payload buffer macro removed"

write_db $::env(EDITED_ODB)
