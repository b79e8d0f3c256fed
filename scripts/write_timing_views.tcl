set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)

# LIBRARIES
# One corner alone in the session. With several loaded, every view takes the slow corner's clock to
# output, which hides hold at the top. The SRAMs have a typical view only, so it is read at every corner.
set process [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  foreach {group release} {INVBUF 220122.lib.gz AO 211120.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${process}_nldm_$release
  }
}
foreach macro {fakeram_256x128 fakeram7_256x256 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(ODB_FILE)

# PARASITICS
# The routed DEF's extraction, which names nets as the netlist does.
read_spef $::env(SPEF_FILE)

# CONSTRAINTS
# The port budgets count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# TIMING VIEW
# The model carries the tree's delay from each clock pin, so the source latency is left out.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name gibbon_toe_$corner -cell_name gibbon_toe $::env(LIB_FILE)
