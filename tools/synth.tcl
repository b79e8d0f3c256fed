lassign $argv out_dir sdc_file
set sources [lrange $argv 2 end]
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
set platform $::env(FLOW_HOME)/platforms/asap7

set_thread_count $threads

# LIBRARIES
# RVT comes first, so its ps and fF are the units.
# The macros' views are typical only and in ns, so they must come last.
set cell_libs {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend cell_libs {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*]
  }
}
set macro_libs {}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeregfile_128x64} {
  lappend macro_libs $platform/lib/NLDM/$macro.lib
}
read_liberty {*}$cell_libs {*}$macro_libs

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}

# CELLS
# The platform's own bars, plus DFFHQx4, which has no scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# REGISTERS
# Keep every register under its RTL name and polarity, so that equivalence and the rtl check can pair them.
read_rtl -top gibbon_toe {*}$sources
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CLOCK GATES
set_dont_touch [get_cells -hierarchical *u_gate_*.u_cell]

# TIE CELLS
# Each constant output gets a tie cell of its own. Outputs that share one tie net are joined by
# assigns in the netlist, which sign-off reads as drivers that can fight.
set_tie_cells -per_port

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc_file

# The stages guide the equivalence check and do not change the netlist.
synthesize -stages $out_dir/stages
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_stat.txt
report_design_area > $out_dir/synth_area.txt
write_register_record $out_dir/synth_registers.tsv
write_netlist $out_dir/gibbon_toe.v
