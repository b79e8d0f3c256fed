read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

# The first scan flop loses its VDD pin.
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm VDD]
  $pin disconnect
  puts "VDD of [$inst getName] disconnected"
  break
}

write_db $::env(EDITED_ODB)
