# The fast corner alone, as sign-off judges hold. The Makefile runs the setup report at the slow
# corner in sessions of its own.
set session_db 5_2_route_detail.odb
source [file join [file dirname [info script]] corner_session.tcl]
if {$::env(CORNERS) ne "fast"} { error "hold_eco: run at the fast corner, not $::env(CORNERS)" }

# The margin is the flow's own. Each endpoint under the aim at the fast corner gets one delay buffer
# in front of its pin in each round, and the changed nets are routed and extracted again before the
# next round, so that every round is judged on routed wires. The wires are extracted as sign-off
# extracts them, so the aim needs only 1 ps over the margin for rounding.
set margin $::env(HOLD_SLACK_MARGIN)
set aim [expr {$margin + 1}]
set delay_cell BUFx2_ASAP7_75t_R
set rounds 3
set block [ord::get_db_block]

# NET NAMES
# A net can keep the name of a port that it no longer carries: the tie net of the constant AXI
# outputs is named scan_out[0] once the scan stitch gives that port a buffer. A SPEF reader takes
# such a name for the port's own net, so the net gets the name that the netlist writer gives it.
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port eq "NULL" || [$port getNet] eq $net} continue
  set name net_[regsub -all {[^A-Za-z0-9_]} [$net getName] _]
  if {[$block findNet $name] ne "NULL"} { error "hold_eco: net name $name is taken" }
  puts "Net [$net getName] renamed $name"
  $net rename $name
}

# EXTRACTED PARASITICS
# The routed wires go out as DEF and are extracted in OpenROAD with the platform's via resistance,
# which is how sign-off extracts them. The flow's own extraction gave the core_clk trunk's wide M6
# and M7 wires a third of that resistance and put core_clk's mean arrival at FF 14 ps earlier, which
# read hold up to 7 ps better than sign-off. The constraints are read again with each SPEF.
set extract_script [file join [file dirname [info script]] extract.tcl]
set ::env(LEF_FILES) [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
set ::env(DEF_FILE) $::env(RESULTS_DIR)/5_2_hold_eco.def
set ::env(SPEF_FILE) $::env(RESULTS_DIR)/5_2_hold_eco.spef

proc extract_routed {script pass} {
  write_def $::env(DEF_FILE)
  file delete $::env(SPEF_FILE)
  set log $::env(LOG_DIR)/5_2_hold_eco_extract_$pass.log
  if {[catch { exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) $script > $log 2>@1 } message]} {
    error "hold_eco: extraction $pass failed, see $log: $message"
  }
  if {![file exists $::env(SPEF_FILE)]} { error "hold_eco: extraction $pass wrote no SPEF, see $log" }
  read_parasitics $::env(SPEF_FILE)
}

proc hold_paths {limit} {
  find_timing_paths -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit
}

proc report_hold {title limit} {
  set rows [lsort -real -index 0 [lmap path [hold_paths $limit] {
    list [get_property $path slack] [get_full_name [get_property $path endpoint]] \
      [get_full_name [get_property $path startpoint]]
  }]]
  puts "Hold ECO $title: [llength $rows] endpoints under $limit ps at the fast corner"
  foreach row [lrange $rows 0 19] {
    puts [format "  %7.1f  %s from %s" {*}$row]
  }
  puts [format "Hold ECO %s: worst hold %.1f ps at the fast corner" $title [worst_slack -corner fast -min]]
}

extract_routed $extract_script 0
file copy -force $::env(SPEF_FILE) $::env(RESULTS_DIR)/5_2_hold_eco_before.spef
report_hold before $margin
report_hold before $aim

# REPAIR
# The cells in place stay where they are while the new buffers are legalized beside them.
set added 0
for {set round 1} {$round <= $rounds} {incr round} {
  set paths [hold_paths $aim]
  if {![llength $paths]} break
  set locked {}
  set old_cells {}
  foreach inst [$block getInsts] {
    dict set old_cells [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach path $paths {
    set pin [get_property $path endpoint]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set location [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
      [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    insert_buffer -load_pins $pin -buffer_cell $delay_cell -location $location \
      -buffer_name hold_eco_$added -net_name hold_eco_net_$added
    incr added
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  puts "Hold ECO round $round: [llength $paths] delay buffers added"

  # Both nets of each new buffer are routed again.
  global_route -start_incremental
  foreach inst [$block getInsts] {
    if {[dict exists $old_cells [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_hold_eco_$round.rpt
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -droute_end_iter 64 -verbose 1]
  detailed_route {*}$route_args
  if {[check_antennas]} {
    repair_antennas
    detailed_route {*}$route_args
  }
  extract_routed $extract_script $round
}
check_antennas -report_file $::env(REPORTS_DIR)/drt_antennas.log
report_hold after $margin
report_hold after $aim
if {[llength [hold_paths $aim]]} {
  puts "Hold ECO: endpoints remain under $aim ps after $rounds rounds"
}

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
