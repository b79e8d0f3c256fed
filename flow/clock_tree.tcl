set block [ord::get_db_block]
set db [ord::get_db]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# CLOCK WIRES
# The platform estimates clock wires at about 51 ohm/um. The trees end up mostly on M5 and above,
# which has 19.
set_wire_rc -clock -layer M5

proc center_of {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc is_clock_pin {iterm} {
  set mterm [$iterm getMTerm]
  expr {[$mterm getSigType] eq "CLOCK" || [regexp -nocase {^[rw]?clk$} [$mterm getName]]}
}

# Puts an instance on a free site near (x, y), searching along the row that holds y and then the
# rows above and below (up to 12 rows and 80 sites, about 3 um and 4 um, for a centre that falls in
# a macro's halo), and fixes it there for the later legalizations.
proc place_at {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  # A point inside a macro or its halo moves to the nearest side of it.
  set x [expr {round($x * $dbu)}]
  set y_dbu [expr {round($y * $dbu)}]
  foreach box $::macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x <= $x1 || $x >= $x2 || $y_dbu <= $y1 || $y_dbu >= $y2} continue
    set moves [list [list [expr {$x1 - $width}] $y_dbu] [list [expr {$x2 + $width}] $y_dbu] \
      [list $x [expr {$y1 - $height}]] [list $x [expr {$y2 + $height}]]]
    set core [$block getCoreArea]
    set moves [lsearch -all -inline -not -exact [lmap move $moves {
      lassign $move move_x move_y
      if {$move_x < [$core xMin] || $move_x > [$core xMax] || $move_y < [$core yMin] || $move_y > [$core yMax]} {
        list
      } else {
        list [expr {abs($move_x - $x) + abs($move_y - $y_dbu)}] $move_x $move_y
      }
    }] {}]
    set moves [lsort -real -index 0 $moves]
    lassign [lindex $moves 0] distance x y_dbu
  }
  set y [expr {double($y_dbu) / $dbu}]
  set x [expr {$x - $width / 2}]
  set row_steps {0}
  set site_steps {0}
  for {set step 1} {$step <= 12} {incr step} { lappend row_steps $step -$step }
  for {set step 1} {$step <= 80} {incr step} { lappend site_steps $step -$step }
  foreach row_step $row_steps {
    set row_y [expr {round($y * $dbu) + $row_step * $height}]
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$row_y < [$box yMin] || $row_y >= [$box yMax]} continue
      set site [[$row getSite] getWidth]
      foreach step $site_steps {
        set left [expr {[$box xMin] + (int(floor(double($x - [$box xMin]) / $site)) + $step) * $site}]
        if {$left < [$box xMin] || $left + $width > [$box xMax]} continue
        set taken 0
        foreach other $::fixed_boxes {
          lassign $other x1 y1 x2 y2
          if {$left < $x2 && $left + $width > $x1 && [$box yMin] < $y2 && [$box yMin] + $height > $y1} {
            set taken 1
            break
          }
        }
        if {$taken} continue
        $inst setOrient [$row getOrient]
        $inst setLocation $left [$box yMin]
        $inst setPlacementStatus FIRM
        lappend ::fixed_boxes [list $left [$box yMin] [expr {$left + $width}] [expr {[$box yMin] + $height}]]
        return
      }
    }
  }
  error "clock tree: no free site for [$inst getName] near ([ord::dbu_to_microns $x], $y)"
}

# Macros with their halos, taps and anything else that is fixed block a site.
set ::fixed_boxes {}
set ::macro_boxes {}
set halo [expr {round(2.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} continue
  set box [$inst getBBox]
  set grow [expr {[[$inst getMaster] isBlock] ? $halo : 0}]
  lappend ::fixed_boxes [list [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
    [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
  if {$grow} { lappend ::macro_boxes [lindex $::fixed_boxes end] }
}

# REGIONS
set core_port [$block findBTerm core_clk]
set core_net [$core_port getNet]
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [regexp {u_gate_([a-z]+)} [$inst getName] -> region]} {
    dict set gates $region $inst
  }
}
if {[lsort [dict keys $gates]] ne {command connection receive transmit}} {
  error "clock tree: regional gates found: [dict keys $gates]"
}

# A region's flops are the loads of its gate, and the free-running flops are the other loads of
# core_clk. The SRAM clock pins are taken off every clock net here and joined to their own
# region's tree once it is built, so that the tree builder gives them no tree of their own.
set ::clock_sram_pins {}
set ::clock_region_flops {}
proc collect_sinks {region net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![is_clock_pin $iterm]} continue
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} continue
    if {[[$inst getMaster] isBlock]} {
      lappend ::clock_sram_pins [list [$inst getName] [[$iterm getMTerm] getName] $region]
      $iterm disconnect
    } else {
      dict lappend ::clock_region_flops $region $iterm
    }
  }
}
dict for {region gate} $gates {
  collect_sinks $region [[$gate findITerm GCLK] getNet]
}
collect_sinks free $core_net
foreach clock {mac_clk fab_clk ring_clk} {
  collect_sinks $clock [[$block findBTerm $clock] getNet]
}

# Site of each gate and of the free-running root: the mean place of the region's flops.
set sites {}
foreach region {receive connection transmit command free} {
  set sum_x 0.0
  set sum_y 0.0
  set flops [dict get $::clock_region_flops $region]
  foreach iterm $flops {
    lassign [center_of [$iterm getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [llength $flops]
  dict set sites $region [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  puts [format "Clock region %-10s %5d flops, centre (%.1f, %.1f)" $region $count {*}[dict get $sites $region]]
}
set sram_count {}
foreach entry $::clock_sram_pins {
  dict incr sram_count [lindex $entry 2]
}
puts "Clock SRAM pins taken off: $sram_count"

# TRUNK
# The entry buffer stands at the pin, and the hub straight above it, midway between the top of the
# bank row and the foot of the state SRAMs.
set pin_box [$core_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
set core_box [$block getCoreArea]
set entry_y [expr {[$core_box yMin] / $dbu + 2.0}]
set bank_top 0.0
set state_foot 1e9
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set box [$inst getBBox]
  if {$master eq "fakeram7_256x256"} { set bank_top [expr {max($bank_top, [$box yMax] / $dbu)}] }
  if {$master eq "fakeram_256x128"} { set state_foot [expr {min($state_foot, [$box yMin] / $dbu)}] }
}
set hub_y [expr {($bank_top + $state_foot) / 2}]
puts [format "Clock trunk: entry (%.1f, %.1f), hub (%.1f, %.1f)" $pin_x $entry_y $pin_x $hub_y]

# Trunk and trees are SLVT. At SS an RVT stage with its load costs about 55 ps, and with the five
# stages of the transmit tree that overran the insertion limit.
set entry_master [$db findMaster BUFx24_ASAP7_75t_SL]
set hub_master [$db findMaster BUFx16f_ASAP7_75t_SL]

set entry [odb::dbInst_create $block $entry_master clock_entry]
place_at $entry $pin_x $entry_y
set trunk_net [odb::dbNet_create $block clock_trunk]
$trunk_net setSigType CLOCK
set free_net [odb::dbNet_create $block clock_free]
$free_net setSigType CLOCK
foreach iterm [$core_net getITerms] {
  $iterm disconnect
  if {![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    $iterm connect $free_net
  }
}
[$entry findITerm A] connect $core_net
[$entry findITerm Y] connect $trunk_net

set trunk_nets [list $core_net $trunk_net]
foreach branch {transmit connection command receive free} {
  set hub [odb::dbInst_create $block $hub_master clock_hub_$branch]
  place_at $hub $pin_x $hub_y
  [$hub findITerm A] connect $trunk_net
  if {$branch eq "free"} {
    [$hub findITerm Y] connect $free_net
    continue
  }
  set net [odb::dbNet_create $block clock_branch_$branch]
  $net setSigType CLOCK
  [$hub findITerm Y] connect $net
  lappend trunk_nets $net
}

# GATES AND ENABLES
# The gates take the SLVT cell of the same size, for the same reason as the trunk. The enable
# reaches ENA through the flop's QN and an inverter, and both stand beside the gate.
set gate_master [$db findMaster ICGx1_ASAP7_75t_SL]
dict for {region gate} $gates {
  $gate swapMaster $gate_master
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect [$block findNet clock_branch_$region]
  [[$gate findITerm GCLK] getNet] rename clock_$region
  lassign [dict get $sites $region] x y
  place_at $gate $x $y
  # The enable's cells take the free sites nearest the gate as it stands.
  lassign [center_of $gate] x y
  set net [[$gate findITerm ENA] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { error "clock tree: no driver on the enable of $region" }
    place_at $driver $x $y
    if {[regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} break
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} { set net [$iterm getNet] }
    }
  }
  puts [format "Clock gate %-10s at (%.1f, %.1f), enable flop %s" $region {*}[center_of $gate] [$driver getName]]
}

# TRUNK RULE
# The trunk routes on M6 and M7, whose width table allows 32, 160, 288, 416 and 544 nm, and whose
# deck forbids an even multiple of the minimum width: a rule of double width (64 nm) is left aside by
# the router, which then routes the trunk at the minimum width. The rule gives M6 and M7 160 nm with
# double spacing, and the other layers their own width. The trees themselves get no rule, because
# repair after the tree stops on the rules that the tree builder makes.
create_ndr -name clock_trunk -width {M1:M5 *1 M6:M7 0.16 M8:M9 *1} -spacing {M1:M5 *1 M6:M7 *2 M8:M9 *1}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
