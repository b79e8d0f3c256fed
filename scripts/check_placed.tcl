source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLACED_ODB)
read_sdc $::env(PLACED_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

set block [ord::get_db_block]
set misses 0
proc expect {passed text} {
  puts "[expr {$passed ? {PASS} : {MISS}}] $text"
  if {!$passed} { incr ::misses }
}

# CONSTRAINED ENDPOINTS
# check_setup -verbose prints one warning line for each kind of gap, with the names indented below it.
proc setup_gaps {report args} {
  check_setup -verbose {*}$args > $report
  set file [open $report]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  foreach line $lines { puts "  $line" }
  return [lsearch -all -inline -not $lines {}]
}

set gaps [setup_gaps $::env(PLACED_REPORTS)_unconstrained.txt -unconstrained_endpoints]
expect [expr {![llength $gaps]}] "no unconstrained endpoint in func mode"

# The four reset pins are bounded by set_max_delay and have no input delay.
set gaps [setup_gaps $::env(PLACED_REPORTS)_port_delays.txt -no_input_delay -no_output_delay -no_clock]
set headings [lsearch -all -inline -regexp $gaps {^\S}]
set names [lmap line [lsearch -all -inline -regexp $gaps {^\s}] { string trim $line }]
set others [lsearch -all -inline -not -regexp $names {^rst_(core|mac|fab|ring)_n$}]
expect [expr {![llength $others] && [llength $headings] <= 1}] \
  "every port delayed or bounded, every register clocked ([llength $others] others: [join [lrange $others 0 3]])"

# MACROS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
expect [expr {[llength $macros] == 10}] "ten macros placed ([llength $macros])"

set status [catch {check_placement -verbose -report_file_name $::env(PLACED_REPORTS)_legality.rpt} message]
expect [expr {$status == 0}] "placement legal ($message)"

# Die polygon as slabs between its corner heights, each with the x spans that lie inside.
set corners [[$block getDieAreaPolygon] getPoints]
set heights [lsort -integer -unique [lmap point $corners { lindex $point 1 }]]
proc inside_die {box corners heights} {
  foreach bottom [lrange $heights 0 end-1] top [lrange $heights 1 end] {
    if {$top <= [$box yMin] || $bottom >= [$box yMax]} continue
    set middle [expr {($bottom + $top) / 2.0}]
    set crossings {}
    foreach start $corners end [concat [lrange $corners 1 end] [lrange $corners 0 0]] {
      lassign $start x0 y0
      lassign $end x1 y1
      if {$x0 == $x1 && $middle > min($y0, $y1) && $middle < max($y0, $y1)} { lappend crossings $x0 }
    }
    set covered 0
    foreach {left right} [lsort -integer $crossings] {
      if {[$box xMin] >= $left && [$box xMax] <= $right} { set covered 1 }
    }
    if {!$covered} { return 0 }
  }
  return 1
}

set row [lindex [$block getRows] 0]
lassign [$row getOrigin] row_x row_y
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set outside {}
set off_grid {}
set loose {}
foreach inst $macros {
  set box [$inst getBBox]
  if {![inside_die $box $corners $heights]} { lappend outside [$inst getName] }
  lassign [$inst getLocation] x y
  # x is on the site grid. y is on the row grid, or above it by less than one M4 pitch (48 nm): macro
  # placement lifts a macro turned upside down by that much, so that its M4 pins lie on tracks.
  set lift [expr {($y - $row_y) % $row_height}]
  if {($x - $row_x) % $site_width || $lift >= [ord::microns_to_dbu 0.048]} { lappend off_grid [$inst getName] }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend loose [$inst getName] }
}
expect [expr {![llength $outside]}] "macros inside the die polygon ([llength $outside] outside: [join [lrange $outside 0 3]])"
expect [expr {![llength $off_grid]}] "macros on the site and row grid ([llength $off_grid] off: [join [lrange $off_grid 0 3]])"
expect [expr {![llength $loose]}] "macros fixed ([llength $loose] not: [join [lrange $loose 0 3]])"

set overlaps {}
foreach first $macros {
  foreach second [lrange $macros [expr {[lsearch $macros $first] + 1}] end] {
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[$first getName]/[$second getName]"
    }
  }
}
expect [expr {![llength $overlaps]}] "macros apart ([llength $overlaps] overlaps: [join [lrange $overlaps 0 1]])"

# SUPPLIES
set unconnected {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend unconnected "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
set report [open $::env(PLACED_REPORTS)_supplies.txt w]
puts $report [join $unconnected "\n"]
close $report
expect [expr {![llength $unconnected]}] \
  "every supply pin on VDD or VSS ([llength $unconnected] not: [join [lrange $unconnected 0 3]])"

foreach supply {VDD VSS} {
  set status [catch {check_power_grid -net $supply -error_file $::env(PLACED_REPORTS)_grid_$supply.rpt} message]
  expect [expr {$status == 0 && $message == 1}] "grid of $supply connected"
}

puts "$misses misses"
if {$misses} { exit 1 }
