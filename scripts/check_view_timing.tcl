set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set misses 0
proc expect {passed text} {
  puts "[expr {$passed ? {PASS} : {MISS}}] $text"
  if {!$passed} { incr ::misses }
}
proc finish {} {
  puts "$::misses misses"
  exit [expr {$::misses ? 1 : 0}]
}

# LIBRARIES
# The corner's own cells only, as the views were written. The SRAMs have a typical view alone.
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach {group release} {INVBUF 220122.lib.gz AO 211120.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
  }
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_liberty $::env(LIB_FILE)
with_output_to_variable units { report_units }
expect [regexp -line {^\s*time 1ps$} $units] "$corner: times in ps"
set view_cell [get_lib_cells -quiet gibbon_toe_$corner/gibbon_toe]
expect [llength $view_cell] "$corner view: library gibbon_toe_$corner holds the cell gibbon_toe"
if {![llength $view_cell]} finish

# PORTS
# Every data port is timed against the clock that func.sdc gives it. The four resets are left out:
# func bounds them in time only, from the pin and without clock latency, and they have no hold
# check, so they have no clocked arc to compare. test_mode and scan_en are held low in func, so no
# path starts at them.
set clock_periods {core_clk 969.7 mac_clk 1280 fab_clk 1000 ring_clk 10000}
set port_clocks {
  core_clk {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
            scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}
  mac_clk  {mac_rx_* mac_tx_* scan_in[5] scan_out[5]}
  fab_clk  {axi_* scan_in[6] scan_out[6]}
  ring_clk {ring_in_* ring_out_* scan_in[7] scan_out[7]}
}
set left_out {core_clk mac_clk fab_clk ring_clk rst_core_n rst_mac_n rst_fab_n rst_ring_n test_mode scan_en}

# A load and a transition between the table points of the views, so that their interpolation is
# part of what is compared.
set output_load 10
set input_transition 30

# WRAPPER
# One instance of the view, each of its pins on a top port of the same name, in the netlist's order.
set channel [open $::env(NETLIST_FILE)]
set text [read $channel]
close $channel
set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $text]
unset text
set names {}
set lines {}
foreach {match direction range name} $declarations {
  lappend names $name
  lappend lines "  $direction $range$name;"
}
set channel [open $::env(WRAPPER_FILE) w]
puts $channel "module view_top ([join $names {, }]);"
puts $channel [join $lines "\n"]
puts $channel "  gibbon_toe u_block ([join [lmap name $names { string cat .$name ( $name ) }] {, }]);"
puts $channel "endmodule"
close $channel

# CONSTRAINTS
# Both runs take the same constraints, the func derates among them. The view's clock-to-output arcs
# are nominal and take the cell derate at the top as any cell does, while its setup and hold tables
# already hold the block's own derates, so the two runs agree only with the derates in both.
# The clocks are propagated in both runs. The wrapper has no tree, so the view's pins see the edge
# of the port with the port's transition. With an ideal clock sta takes the view's clock tree path
# off every arc and check, as if the top's tree had balanced it, which moves them by the insertion.
proc constrain {} {
  foreach {clock period} $::clock_periods {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  set_propagated_clock [all_clocks]
  set_input_transition $::input_transition [all_inputs]
  set_load $::output_load [all_outputs]
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  foreach {clock patterns} $::port_clocks {
    set inputs [get_ports $patterns -filter "direction == input"]
    set outputs [get_ports $patterns -filter "direction == output"]
    set_input_delay 0 -clock $clock $inputs
    set_output_delay 0 -clock $clock $outputs
  }
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05
  set typical_only [get_lib_cells {*/fakeram_256x128 */fakeram7_256x256 */fakeregfile_128x64}]
  set_timing_derate -early -cell_delay 0.90 $typical_only
  set_timing_derate -late -cell_delay 1.10 $typical_only
}

# Port paths that leave the port's clock, which the crossing bounds of func would reach. The views
# are written without those bounds, so such a path would be timed differently at the top.
proc crossing_paths {} {
  set count 0
  foreach {clock patterns} $::port_clocks {
    set others [get_clocks [lsearch -all -inline -not [dict keys $::clock_periods] $clock]]
    set inputs [get_ports $patterns -filter "direction == input"]
    set outputs [get_ports $patterns -filter "direction == output"]
    incr count [llength [find_timing_paths -from $inputs -to $others -path_delay min_max]]
    incr count [llength [find_timing_paths -from $others -to $outputs -path_delay min_max]]
  }
  return $count
}

# Worst setup and hold slack of every port's paths, rise and fall at the port. An input's slack is
# that of the paths from it, and an output's that of the paths to it. No path reads as INF.
set columns {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
proc port_slacks {} {
  set slacks {}
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $::left_out} continue
    dict set slacks $name [lmap column $::columns { get_property $port $column }]
  }
  return $slacks
}

# VIEW
read_verilog $::env(WRAPPER_FILE)
link_design view_top
set view_pins [llength [get_pins u_block/*]]
expect [expr {$view_pins == [llength [get_ports *]]}] \
  "$corner view: wrapper links, [llength [get_ports *]] ports on $view_pins pins of the view"
constrain
set data_ports [get_ports $left_out]
foreach {clock patterns} $port_clocks {
  lappend data_ports {*}[get_ports $patterns]
}
set unclocked [lmap port [get_ports *] { expr {$port in $data_ports ? [continue] : [get_full_name $port]} }]
expect [expr {![llength $unclocked]}] "$corner: every port but the clocks, resets and test ports has a clock ([llength $unclocked] without)"
if {[llength $unclocked]} { puts "  without a clock: [lrange $unclocked 0 5]" }
set count [crossing_paths]
expect [expr {$count == 0}] "$corner view: no port path leaves its port's clock ($count)"
set view_slacks [port_slacks]

# FLAT
# The routed netlist is read after the view, so that its module, and not the view's cell, is what
# link_design takes for gibbon_toe.
read_verilog $::env(NETLIST_FILE)
link_design gibbon_toe
read_spef $::env(SPEF_FILE)
constrain
set count [crossing_paths]
expect [expr {$count == 0}] "$corner flat: no port path leaves its port's clock ($count)"
set flat_slacks [port_slacks]

# A port may go untimed only where the routed netlist shows why, and the view must then have no
# arc at it either: an output driven by a tie cell, or an input that drives nothing. sta reads a
# slack of 0 rather than INF at such an input, so these ports are sorted out before the slacks.
# The net of a port has the port's name in the routed netlist.
proc constant_reason {name} {
  set net [get_nets -quiet $name]
  set input [expr {[get_property [get_ports $name] direction] eq "input"}]
  if {![llength $net]} { return [expr {$input ? "unread" : ""}] }
  if {$input} {
    return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] ? "" : "unread"}]
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] == 1 && [string match TIE* [get_property [get_cells -of_objects $drivers] ref_name]]} {
    return tied
  }
  return ""
}

# COMPARISON
proc parse {value} {
  if {[string toupper $value] in {INF -INF}} { return untimed }
  if {[string is double -strict $value]} { return timed }
  return unparsed
}

# The good views of run 016 came within 6.2 ps of flat timing. The largest differences were the
# hold of three valid and ready inputs, with the view the more pessimistic, and every other port
# was within 1.1 ps. Each of the three ends in an AO32x1 with the port on two inputs, whose early
# delay the router's timer shortens for inputs that switch together, and sta does not. A slow
# view read as the fast one was 117 to 250 ps off. 10 ps leaves room for another layout and stays
# under the block's 15 ps hold margin.
set tolerance 10
set items {{inputs setup} {inputs hold} {outputs setup} {outputs hold}}
foreach item $items { dict set worst $item {} }
set timed 0
set constant {tied {} unread {}}
set one_sided {}
set unparsed {}
set channel [open $::env(TABLE_FILE) w]
puts $channel "port [join [lmap column $columns { string cat view_$column }]] [join [lmap column $columns { string cat flat_$column }]]"
dict for {name view} $view_slacks {
  if {![dict exists $flat_slacks $name]} {
    lappend one_sided $name
    continue
  }
  set flat [dict get $flat_slacks $name]
  puts $channel "$name $view $flat"
  set reason [constant_reason $name]
  if {$reason ne ""} {
    if {[lsort -unique [lmap value $view { parse $value }]] eq "untimed"} {
      dict lappend constant $reason $name
    } else {
      lappend one_sided $name
    }
    continue
  }
  set states [lsort -unique [lmap value [concat $view $flat] { parse $value }]]
  if {"unparsed" in $states} {
    lappend unparsed "$name $view $flat"
    continue
  }
  if {$states ne "timed"} {
    lappend one_sided $name
    continue
  }
  incr timed
  set side [expr {[get_property [get_ports $name] direction] eq "input" ? "inputs" : "outputs"}]
  foreach column $columns view_slack $view flat_slack $flat {
    set check [expr {[string match slack_max* $column] ? "setup" : "hold"}]
    set edge [expr {[string match *rise $column] ? "rise" : "fall"}]
    set difference [expr {$view_slack - $flat_slack}]
    set previous [dict get $worst "$side $check"]
    if {![llength $previous] || abs($difference) > abs([lindex $previous 1])} {
      dict set worst "$side $check" [list $name $difference $edge $view_slack $flat_slack]
    }
  }
}
close $channel

expect [expr {![llength $unparsed]}] "$corner: every slack parsed ([llength $unparsed] ports not)"
foreach line [lrange $unparsed 0 3] { puts "  not parsed: $line" }
expect [expr {![llength $one_sided]}] \
  "$corner: $timed data ports timed in both runs, [llength $one_sided] in one run only or with no reason"
if {[llength $one_sided]} { puts "  timed in one run only: [lrange $one_sided 0 5]" }
puts "Untimed in both: [llength [dict get $constant tied]] outputs driven by tie cells,\
  [llength [dict get $constant unread]] inputs that drive nothing"

foreach item $items {
  set entry [dict get $worst $item]
  if {![llength $entry]} {
    expect 0 "$corner view: $item compared with flat timing (no port)"
    continue
  }
  lassign $entry name difference
  expect [expr {abs($difference) <= $tolerance}] \
    "$corner view: $item within $tolerance ps of flat timing (worst $name [format %+.1f $difference] ps)"
}

puts ""
puts [format "%-14s %-18s %-5s %9s %9s %9s" "$corner" port edge view flat difference]
foreach item $items {
  set entry [dict get $worst $item]
  if {![llength $entry]} continue
  lassign $entry name difference edge view_slack flat_slack
  puts [format "%-14s %-18s %-5s %9.1f %9.1f %+9.1f" $item $name $edge $view_slack $flat_slack $difference]
}
puts "Slacks in ps, view less flat. Port table: $::env(TABLE_FILE)"
finish
