set block [ord::get_db_block]
set tap_master [[ord::get_db] findMaster TAPCELL_ASAP7_75t_R]

# TAPS
# Every cell must lie within 30 um of a tap along both wells. With -distance 20 each row gets a tap
# every 40 um, so no cell is more than about 20 um from one in its own row.
tapcell -distance 20 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 3

# SHORT ROWS
# Row pieces beside macros can come out of tapcell without a tap. Give each such piece one at its start.
set taps_by_row {}
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne $tap_master} continue
  set box [$inst getBBox]
  dict lappend taps_by_row [$box yMin] [$box xMin]
}
set added 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set covered 0
  if {[dict exists $taps_by_row [$box yMin]]} {
    foreach x [dict get $taps_by_row [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set covered 1
        break
      }
    }
  }
  if {$covered} continue
  set tap [odb::dbInst_create $block $tap_master "TAP_SHORT_ROW_$added"]
  $tap setOrient [$row getOrient]
  $tap setLocation [$box xMin] [$box yMin]
  $tap setPlacementStatus FIXED
  incr added
}
puts "Taps: $added added in row pieces that tapcell left without one"
