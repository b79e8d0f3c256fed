source [file join [file dirname [info script]] clock_session.tcl]

# The enable flop of a gate: up the ENA net through inverters and buffers to the first flop.
proc enable_flop {gate} {
  set net [[$gate findITerm ENA] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} break
    if {![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set misses 0
set gates 0
puts [format "%-11s %-5s %8s %10s %10s  %s" gate check slack launch capture "enable from"]
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  incr gates
  regexp {u_gate_([a-z]+)} [$inst getName] -> region
  set enable [get_pins [$inst getName]/ENA]
  set flop [enable_flop $inst]
  if {$flop eq "" || ![[$flop getMaster] isSequential]} {
    puts "MISS $region: the enable does not come from a flop through buffers and inverters"
    incr misses
    continue
  }
  set flop_clock [get_pins -of_objects [get_cells [$flop getName]] -filter "is_clock == 1"]
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -to $enable -path_delay $delay]
    if {![llength $ends]} {
      puts "MISS $region $check: the enable is not timed"
      incr misses
      continue
    }
    # A later query frees the path ends, so they are read first.
    set end [lindex $ends 0]
    set slack [sta::time_sta_ui [$end slack]]
    set capture [sta::time_sta_ui [$end target_clk_delay]]
    set launch [get_property $flop_clock arrival_${delay}_rise]
    set result ""
    if {$slack < 0} {
      set result "  MISS"
      incr misses
    }
    puts [format "%-11s %-5s %8.1f %10.1f %10.1f  %s%s" $region $check $slack $launch $capture [$flop getName] $result]
  }
}
if {$gates != 4} {
  puts "MISS $gates clock gates found, 4 expected"
  incr misses
}
puts "Corner $::env(CORNER): launch is the enable flop's clock arrival and capture the gate's own, in ps"
puts "$misses misses"
exit [expr {$misses ? 1 : 0}]
