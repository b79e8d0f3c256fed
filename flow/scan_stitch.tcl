set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# CLOCK ROOTS
# A flop belongs to the port that its clock pin traces back to, through buffers, inverters and the
# regional gates (CLK to GCLK).
set ::clock_roots {}
proc clock_root {net} {
  set visited {}
  while {$net ne "NULL"} {
    set key [$net getName]
    if {[dict exists $::clock_roots $key]} { return [dict get $::clock_roots $key] }
    lappend visited $key
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      set root [[lindex $bterms 0] getName]
      break
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { set root ""; break }
    set master [$driver getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} { set root ""; break }
    set net [[lindex $inputs 0] getNet]
  }
  if {$net eq "NULL"} { set root "" }
  foreach key $visited { dict set ::clock_roots $key $root }
  return $root
}

set flops_by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {core_clk mac_clk fab_clk ring_clk}} {
    error "scan: [$inst getName] is clocked from '$root', which no chain serves"
  }
  dict lappend flops_by_clock $root $inst
}

# ORDER
# A serpentine over bands 10.8 um high: left to right in even bands, right to left in odd ones.
set band 10.8
proc serpentine {insts band dbu} {
  set keyed {}
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
    set row [expr {int($y / $band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap item $keyed { lindex $item 2 }]
}

# CHAINS
# Five core_clk chains cut from one serpentine, so each is a band of the die and they differ in
# length by one at most; one chain each for mac_clk, fab_clk and ring_clk.
set chains {}
set core [serpentine [dict get $flops_by_clock core_clk] $band $dbu]
set count [llength $core]
set start 0
foreach chain {0 1 2 3 4} {
  set end [expr {($chain + 1) * $count / 5}]
  dict set chains $chain [list core_clk [lrange $core $start [expr {$end - 1}]]]
  set start $end
}
foreach chain {5 6 7} clock {mac_clk fab_clk ring_clk} {
  if {![dict exists $flops_by_clock $clock]} { error "scan: no flop on $clock" }
  dict set chains $chain [list $clock [serpentine [dict get $flops_by_clock $clock] $band $dbu]]
}

# Gates and buffers left driving nothing once the tie-low of a scan output is cut away.
proc remove_dangling {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  if {[llength [$net getBTerms]]} return
  set inputs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs [$pin getNet] }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input [lsort -unique $inputs] { remove_dangling $input }
}

# PORT BUFFERS
# The flow buffered the ports before the chains existed, so the scan ports get their own buffers,
# placed at the pin for legalization to settle.
set ::port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
proc buffer_port {port name} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $::port_buffer $name]
  set pin [$port getBBox]
  set core [$block getCoreArea]
  set inset [ord::microns_to_dbu 1.0]
  set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - $inset)}]
  set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - $inset)}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# STITCH
# SDFH has QN only, so every flop inverts what it passes on: a chain inverts as often as it is long.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set order [open $::env(REPORTS_DIR)/scan_chain_order.txt w]
puts $report "chain\tclock\tlength\tfirst\tlast\tinversions"
puts $order "chain\tposition\tinstance"
dict for {chain entry} $chains {
  lassign $entry clock flops
  set port [$block findBTerm "scan_in\[$chain\]"]
  set buffer [buffer_port $port "scan_in_buffer_$chain"]
  [$buffer findITerm A] connect [$port getNet]
  set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$buffer findITerm Y] connect $previous
  set position 0
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_qn"]
      [$flop findITerm QN] connect $previous
    }
    puts $order "$chain\t$position\t[$flop getName]"
    incr position
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port disconnect
  remove_dangling $tied
  set buffer [buffer_port $port "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  set output [odb::dbNet_create $block "scan_out_buffered_$chain"]
  [$buffer findITerm Y] connect $output
  $port connect $output
  set length [llength $flops]
  puts $report "$chain\t$clock\t$length\t[[lindex $flops 0] getName]\t[[lindex $flops end] getName]\t$length"
  puts [format "Scan chain %d: %-8s %5d flops" $chain $clock $length]
}
close $report
close $order

# OTHER PORTS
# Placement merges some input buffers into the inverters behind them, and an output that is also read
# inside has no buffer of its own. Every port that switches must have one.
set added 0
foreach port [$block getBTerms] {
  if {[$port getSigType] ne "SIGNAL" || [string match *_clk [$port getName]]} continue
  set net [$port getNet]
  set loads {}
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm } else { lappend loads $iterm }
  }
  set name [string map {[ _ ] {}} [$port getName]]
  if {[$port getIoType] eq "INPUT"} {
    if {![llength $loads]} continue
    set first [[[lindex $loads 0] getInst] getMaster]
    if {[llength $loads] == 1 && [string match BUF* [$first getName]]} continue
    set buffer [buffer_port $port "port_buffer_$name"]
    set inside [odb::dbNet_create $block "port_buffered_$name"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $inside
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inside
    incr added
  } elseif {[$port getIoType] eq "OUTPUT"} {
    if {![llength $drivers]} continue
    set driver [[[lindex $drivers 0] getInst] getMaster]
    if {[string match TIE* [$driver getName]]} continue
    if {![llength $loads] && [string match BUF* [$driver getName]]} continue
    set buffer [buffer_port $port "port_buffer_$name"]
    set outside [odb::dbNet_create $block "port_buffered_$name"]
    $port disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $outside
    $port connect $outside
    incr added
  }
}
puts "Ports: $added buffers added"

# SUPPLIES
# The flow joined every supply pin before these buffers existed.
global_connect

# PORT BUFFERS
# Later repair may fold a port's buffer into the gate behind it, which leaves the port with none.
# Every buffer on a port's net is kept as it is.
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      $inst setDoNotTouch 1
    }
  }
}
