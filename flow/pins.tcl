set block [ord::get_db_block]
foreach name {die_width die_height notch_x notch_y} {
  set $name [[odb::dbDoubleProperty_find $block $name] getValue]
}

proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} { lappend group [$bterm getName] }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Pins are spread evenly along a stretch of one edge, each on the nearest track of its layer.
# side says where the die lies from the edge, so that the pin reaches inward; setback moves it
# that far in from the edge.
proc place_along {names layer side fixed from to {setback 0.0}} {
  set pitch 0.048
  set offset 0.012
  set depth 0.2
  set width 0.024
  set count [llength $names]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    set along [expr {$offset + round(($along - $offset) / $pitch) * $pitch}]
    set inward [expr {$setback + $depth / 2}]
    switch $side {
      right { set location [list [expr {$fixed + $inward}] $along]; set size [list $depth $width] }
      left  { set location [list [expr {$fixed - $inward}] $along]; set size [list $depth $width] }
      up    { set location [list $along [expr {$fixed + $inward}]]; set size [list $width $depth] }
      down  { set location [list $along [expr {$fixed - $inward}]]; set size [list $width $depth] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    incr index
  }
  puts [format "Pins: %d on %s from %.3f to %.3f, every %.3f um" $count $layer $from $to $step]
}

set corner_keep 4.0

# The router takes the notch for an obstruction, so a pin that touches a notch edge is a short.
# Pins on those two edges stand 0.1 um in, beyond the end-of-line keep-out of M4 and M5.
set notch_setback 0.1

# LEFT EDGE
# AXI write channels higher, beside payload_buffer, read channels lower, beside read_buffer.
set left [ports_matching {axi_r* axi_ar* rst_fab_n fab_clk axi_b* axi_w* axi_aw*}]
place_along $left M4 right 0.0 $corner_keep [expr {$die_height - $corner_keep}]

# NOTCH, LEFT EDGE
# mac_clk and rst_mac_n first, so they come nearest the inner corner.
set receive [ports_matching {mac_clk rst_mac_n mac_rx_*}]
place_along $receive M4 left $notch_x [expr {$notch_y + $corner_keep}] [expr {$die_height - $corner_keep}] $notch_setback

# NOTCH, BOTTOM EDGE
set transmit [ports_matching {mac_tx_*}]
place_along $transmit M5 down $notch_y [expr {$notch_x + $corner_keep}] [expr {$die_width - $corner_keep}] $notch_setback

# BOTTOM EDGE
# Left of the retransmit row, under the ring, the register file and the clock entry. core_clk comes
# last, nearest the hub below the inner corner.
set bottom [ports_matching {scan_in* test_mode scan_en rst_ring_n ring_clk ring_in_* ring_out_* scan_out* rst_core_n core_clk}]
place_along $bottom M5 up 0.0 [expr {0.05 * $die_width}] [expr {0.33 * $die_width}]

set placed [expr {[llength $left] + [llength $receive] + [llength $transmit] + [llength $bottom]}]
set ports [llength [$block getBTerms]]
if {$placed != $ports} {
  error "pins: $placed of $ports ports placed; a port matches no group or two"
}
