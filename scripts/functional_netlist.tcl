read_db $::env(ODB_FILE)
set block [ord::get_db_block]

# SCAN OUTPUTS
# The chains stay, and only the ports go, so that the copy matches the reference in func mode.
foreach port [$block getBTerms] {
  if {[string match {scan_out\[*\]} [$port getName]]} { odb::dbBTerm_destroy $port }
}

# PHYSICAL CELLS
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST CORE_SPACER CORE_ANTENNACELL}} {
    lappend physical [$master getName]
  }
}

write_verilog -remove_cells [lsort -unique $physical] $::env(VERILOG_FILE)
