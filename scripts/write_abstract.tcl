read_db $::env(ODB_FILE)
set block [ord::get_db_block]

write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE).full

# NOTCH
# LEF has no outline but the bounding box, and the kit defines no overlap layer. The notch at the
# upper right is therefore added to the obstruction of every layer as a rectangle of its own, so
# that the top sees it as no part of the block's free area and can find it by its coordinates.
foreach name {die_width die_height notch_x notch_y} {
  set $name [[odb::dbDoubleProperty_find $block $name] getValue]
}
set notch [format "RECT  %.3f %.3f %.3f %.3f ;" $notch_x $notch_y $die_width $die_height]

set input [open $::env(LEF_FILE).full]
set output [open $::env(LEF_FILE) w]
set in_obstruction 0
set layers 0
while {[gets $input line] >= 0} {
  puts $output $line
  if {[string trim $line] eq "OBS"} { set in_obstruction 1 }
  if {$in_obstruction && [string trim $line] eq "END"} { set in_obstruction 0 }
  if {$in_obstruction && [regexp {^\s*LAYER\s+\S+\s*;} $line]} {
    puts $output "     $notch"
    incr layers
  }
}
close $input
close $output
file delete $::env(LEF_FILE).full

if {!$layers} { error "abstract: no obstruction layer found in the written LEF" }
puts [format "Abstract: notch (%.3f, %.3f) to (%.3f, %.3f) um obstructed on %d layers" \
  $notch_x $notch_y $die_width $die_height $layers]
