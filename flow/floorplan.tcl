set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CELL AND MACRO AREA
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regsub {^DFFHQN} [$master getName] SDFH twin_name]} {
    set twin [$db findMaster $twin_name]
    set scan_growth [expr {$scan_growth + ([$twin getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# SIZE OF THE L
# Repair and the clock tree add about 15% to the scan netlist, taps about 1%.
set utilization 0.54
set repair_share 0.15
set tap_share 0.01
set placed_area [expr {($cell_area + $scan_growth) * (1 + $repair_share + $tap_share)}]
set l_area [expr {($placed_area + $macro_area) / $utilization}]

# The core is the die less a margin all round, so with W = 1.25 H and a notch of 0.4 W by 0.4 H
# the core's L has the area (W - 2m)(H - 2m) - 0.16 W H = 1.05 H^2 - 4.5 m H + 4 m^2.
set aspect 1.25
set notch_share 0.4
set margin 2.16
set a [expr {$aspect * (1 - $notch_share * $notch_share)}]
set b [expr {-2 * $margin * ($aspect + 1)}]
set c [expr {4 * $margin * $margin - $l_area}]
set height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set width [expr {$aspect * $height}]

# x on 0.432 um (sites and M5 tracks), y on 0.54 um (an even number of rows)
set x_grid 0.432
set y_grid 0.54
set width [expr {round($width / $x_grid) * $x_grid}]
set height [expr {round($height / $y_grid) * $y_grid}]
puts [format "Floorplan: the cell area asks for a die of %.3f x %.3f um" $width $height]

# OUTLINE AT RTL FREEZE
# The derivation above gave this die for the RTL at freeze, and the outline stays fixed from then on.
set width 277.344
set height 221.940
set notch_x [expr {round((1 - $notch_share) * $width / $x_grid) * $x_grid}]
set notch_y [expr {round((1 - $notch_share) * $height / $y_grid) * $y_grid}]

set core_l_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - ($width - $notch_x) * ($height - $notch_y)}]
puts [format "Floorplan: cells %.0f um2 (scan %.0f more), macros %.0f um2, placed estimate %.0f um2" \
  $cell_area $scan_growth $macro_area $placed_area]
puts [format "Floorplan: die %.3f x %.3f um, inner corner (%.3f, %.3f), core L %.0f um2, utilization %.1f%%" \
  $width $height $notch_x $notch_y $core_l_area [expr {100 * ($placed_area + $macro_area) / $core_l_area}]]

# DIE AND CORE
# The die is the L itself, a polygon, and every stage down to the GDS takes it. The router counts
# the notch as an obstruction, so the pins on the notch's edges stand a little in (pins.tcl).
set right [expr {$width - $margin}]
set top [expr {$height - $margin}]
set corner_x [expr {$notch_x - $margin}]
set corner_y [expr {$notch_y - $margin}]
set ::env(DIE_AREA) "0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height"
set ::env(CORE_AREA) "$margin $margin $right $margin $right $corner_y $corner_x $corner_y $corner_x $top $margin $top"

# The macro, pin and check scripts read the outline from here.
foreach {name value} [list die_width $width die_height $height notch_x $notch_x notch_y $notch_y core_margin $margin \
                        placed_estimate $placed_area utilization_target $utilization] {
  odb::dbDoubleProperty_create $block $name $value
}
