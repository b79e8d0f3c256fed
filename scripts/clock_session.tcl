set platform $::env(FLOW_HOME)/platforms/asap7

# VIEWS
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_256x256.lef
read_lef $::env(REGFILE_LEF)

set process [dict get {slow SS fast FF} $::env(CORNER)]
foreach vt {RVT LVT SLVT} {
  foreach {group release} {INVBUF 220122.lib.gz AO 211120.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
  }
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# LAYOUT AND PARASITICS
# With SPEF_FILE empty the wires are estimated from the placement, with the flow's layer values.
read_def $::env(DEF_FILE)
if {$::env(SPEF_FILE) ne ""} {
  read_spef $::env(SPEF_FILE)
  set parasitics "extracted ([file tail $::env(SPEF_FILE)])"
} else {
  set ::env(PLATFORM_DIR) $platform
  source [file join [file dirname [info script]] .. flow layer_rc.tcl]
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# CONSTRAINTS
# The port budgets follow the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
puts "Design [file tail $::env(DEF_FILE)], corner $::env(CORNER), parasitics $parasitics"

# Gate that a clock pin hangs on, found by walking up the tree through buffers and inverters:
# a region name for the regional gates, "free" for the core_clk pin itself.
proc clock_region {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return free }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} { return none }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      if {[regexp {u_gate_([a-z]+)} [$driver getName] -> region]} { return $region }
      return [$driver getName]
    }
    if {![regexp {^(BUF|INV)} $master]} { return none }
    set net [[$driver findITerm A] getNet]
  }
  return none
}

proc is_sram {pin} {
  [[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock
}

# Register and SRAM clock pins of a clock, without the clock gates. The register files' write
# clocks have no check in their Liberty, so all_registers leaves them out: every SRAM clock pin
# is taken from the layout instead.
proc clock_sinks {clock} {
  set sinks {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    if {[string match ICG* [get_property [$pin instance] ref_name]] || [is_sram $pin]} continue
    lappend sinks $pin
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![regexp -nocase {clk$} [[$iterm getMTerm] getName]]} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {$clock in [lmap found [get_property $pin clocks] { get_name $found }]} { lappend sinks $pin }
    }
  }
  return $sinks
}
