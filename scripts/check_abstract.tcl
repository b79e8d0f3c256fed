set platform $::env(FLOW_HOME)/platforms/asap7
set misses 0
proc expect {passed text} {
  puts "[expr {$passed ? {PASS} : {MISS}}] $text"
  if {!$passed} { incr ::misses }
}

# OUTLINE OF THE LAYOUT
# The die polygon and the pin count are taken from the final DEF's header lines, which the Makefile
# passes in, so that the abstract is held to the layout it was written from.
set points [regexp -all -inline {\(\s*(-?\d+)\s+(-?\d+)\s*\)} $::env(DIE_AREA)]
set xs {}
set ys {}
foreach {match x y} $points {
  lappend xs $x
  lappend ys $y
}
if {[llength $xs] != 6} { error "check_abstract: the die is not an L of six corners: $::env(DIE_AREA)" }
set dbu $::env(DEF_UNITS)
set die_width [expr {[tcl::mathfunc::max {*}$xs] / double($dbu)}]
set die_height [expr {[tcl::mathfunc::max {*}$ys] / double($dbu)}]

# The inner corner is the one corner that lies off the bounding box.
foreach x $xs y $ys {
  if {$x != 0 && $y != 0 && $x / double($dbu) != $die_width && $y / double($dbu) != $die_height} {
    set notch_x [expr {$x / double($dbu)}]
    set notch_y [expr {$y / double($dbu)}]
  }
}
if {![info exists notch_x]} { error "check_abstract: no inner corner in $::env(DIE_AREA)" }
puts [format "Layout: die %.3f x %.3f um, inner corner (%.3f, %.3f), %d pins" $die_width $die_height $notch_x $notch_y \
  $::env(DEF_PINS)]

# ABSTRACT
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $::env(LEF_FILE)
set master [[ord::get_db] findMaster gibbon_toe]
if {$master eq "NULL"} { error "check_abstract: no macro gibbon_toe in $::env(LEF_FILE)" }
set lef_dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc microns {value} { expr {$value / double($::lef_dbu)} }

expect [expr {[$master getType] eq "BLOCK"}] "class BLOCK ([$master getType])"
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]
expect [expr {abs($width - $die_width) < 0.001 && abs($height - $die_height) < 0.001}] \
  [format "size is the die's bounding box (%.3f x %.3f um)" $width $height]
expect [expr {[llength [$master getMTerms]] == $::env(DEF_PINS)}] \
  "as many pins as the layout ([llength [$master getMTerms]])"

# NOTCH
# Every routing layer must be obstructed over the whole notch, and no pin may lie in it.
set notch [list [expr {round($notch_x * $lef_dbu)}] [expr {round($notch_y * $lef_dbu)}] \
  [expr {round($die_width * $lef_dbu)}] [expr {round($die_height * $lef_dbu)}]]
proc covers {box area} {
  lassign $area x0 y0 x1 y1
  expr {[$box xMin] <= $x0 && [$box yMin] <= $y0 && [$box xMax] >= $x1 && [$box yMax] >= $y1}
}
set open_layers {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  set covered 0
  foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $layer && [covers $box $notch]} { set covered 1 }
  }
  if {!$covered} { lappend open_layers [$layer getName] }
}
expect [expr {![llength $open_layers]}] "notch obstructed on every routing layer[expr {[llength $open_layers] ? " (open: [join $open_layers])" : ""}]"

set in_notch {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box xMax] > [lindex $notch 0] && [$box yMax] > [lindex $notch 1]} { lappend in_notch [$mterm getName] }
    }
  }
}
expect [expr {![llength $in_notch]}] "no pin inside the notch ([llength $in_notch] inside)"
if {[llength $in_notch]} { puts "  inside: [lrange [lsort -unique $in_notch] 0 3]" }

# PINS
set layers {}
foreach mterm [$master getMTerms] {
  set signal [expr {[$mterm getSigType] ni {POWER GROUND}}]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict incr layers "[expr {$signal ? {signal} : {supply}}] [[$box getTechLayer] getName]"
    }
  }
}
set signal_layers [lsort -unique [lmap key [dict keys $layers] { expr {[lindex $key 0] eq "signal" ? [lindex $key 1] : [continue]} }]]
set supply_layers [lsort -unique [lmap key [dict keys $layers] { expr {[lindex $key 0] eq "supply" ? [lindex $key 1] : [continue]} }]]
expect [expr {[llength $signal_layers] && [llength [lsearch -all -inline -not -regexp $signal_layers {^M[1-7]$}]] == 0}] \
  "signal pins on M1 to M7 only ([join $signal_layers])"
expect [expr {$supply_layers eq {M9}}] "supply pins on M9 ([join $supply_layers])"
dict for {key count} $layers { puts "  $key: $count shapes" }

puts "$misses misses"
exit [expr {$misses ? 1 : 0}]
