set platform $::env(FLOW_HOME)/platforms/asap7
set corners $::env(CORNERS)
set misses 0
proc expect {passed text} {
  puts "[expr {$passed ? {PASS} : {MISS}}] $text"
  if {!$passed} { incr ::misses }
}

# NETLIST
# Linked on the slow corner's cells, so that the SPEF files are read against the netlist itself.
foreach vt {RVT LVT SLVT} {
  foreach {group release} {INVBUF 220122.lib.gz AO 211120.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_$release
  }
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_verilog $::env(NETLIST_FILE)
link_design gibbon_toe
set ports [lsort [lmap port [get_ports *] { get_full_name $port }]]
set nets [llength [get_nets -hierarchical *]]
puts "Netlist: [llength $ports] ports, $nets nets"

# LIBERTY
# Each view must hold one cell, gibbon_toe, with the netlist's ports, the four clocks as clock pins
# and setup and hold checks against each of them.
foreach corner $corners {
  set file $::env(VIEWS_DIR)/gibbon_toe_$corner.lib
  read_liberty $file
  set cell [get_lib_cells -quiet gibbon_toe_$corner/gibbon_toe]
  if {![llength $cell]} {
    expect 0 "$corner view holds the cell gibbon_toe"
    continue
  }
  with_output_to_variable text { report_lib_cell gibbon_toe_$corner/gibbon_toe }
  set view_ports {}
  set clocks {}
  foreach pin [get_lib_pins gibbon_toe_$corner/gibbon_toe/*] {
    set name [get_name $pin]
    if {[$pin is_bus] || [get_property $pin direction] ni {input output bidirect}} continue
    lappend view_ports $name
    if {[get_property $pin is_clock]} { lappend clocks $name }
  }
  set view_ports [lsort $view_ports]
  expect [expr {$view_ports eq $ports}] "$corner view has the netlist's [llength $ports] ports ([llength $view_ports])"
  expect [expr {[lsort $clocks] eq {core_clk fab_clk mac_clk ring_clk}}] "$corner view clocks: [lsort $clocks]"

  set checks {}
  set contents [read [set channel [open $file]]]
  close $channel
  foreach {match clock type} [regexp -all -inline {related_pin : "?([a-z_]+)"?\s*;\s*timing_type : (setup_rising|hold_rising)\s*;} $contents] {
    dict incr checks "$clock $type"
  }
  foreach clock {core_clk mac_clk fab_clk ring_clk} {
    foreach type {setup_rising hold_rising} {
      set count [expr {[dict exists $checks "$clock $type"] ? [dict get $checks "$clock $type"] : 0}]
      expect [expr {$count > 0}] "$corner view: $count $type checks on $clock"
    }
  }
}

# PARASITICS
# Every driven net with a load must be annotated. A driver without a load (an unread SRAM output bit
# or a spare carry output) has no wire to annotate.
proc loaded {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {![llength $net]} { return 0 }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  expr {[llength $loads] + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0}
}

foreach corner $corners {
  set file $::env(VIEWS_DIR)/gibbon_toe_$corner.spef
  if {[catch { read_spef $file } message]} {
    expect 0 "$corner SPEF reads on the netlist ($message)"
    continue
  }
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    expect 0 "$corner SPEF annotation report parsed"
    puts $text
    continue
  }
  set names [lmap line [split $text "\n"] { expr {[regexp {^\s+(\S+)$} $line -> name] ? $name : [continue]} }]
  set missing [lmap name $names { expr {[loaded $name] ? $name : [continue]} }]
  expect [expr {![llength $missing]}] \
    "$corner SPEF annotates every loaded net ([llength $missing] left, [expr {$unannotated + $partial - [llength $missing]}] drivers without a load)"
  if {[llength $missing]} { puts "  unannotated: [lrange $missing 0 3]" }
}

puts "$misses misses"
exit [expr {$misses ? 1 : 0}]
