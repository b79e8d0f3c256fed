source $::env(SCRIPTS_DIR)/load.tcl

# One corner alone, timed as sign-off times it. The flow's SDC is not read, because it names the slow
# library's BUFx4 as the driver of every input, and it holds the reference registers of the port
# budgets as the tree step chose them from both corners and estimated wires. The constraints are
# read after each SPEF instead, so that the budgets count from the register nearest this corner's
# mean clock arrival on the extracted wires, which is the register sign-off takes. $session_db names
# the database in the results folder.
if {[llength $::env(CORNERS)] != 1} {
  error "corner session: one corner in CORNERS, not '$::env(CORNERS)'"
}
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$session_db
source $::env(LAYER_PARASITICS_FILE)

proc read_parasitics {spef} {
  read_spef -corner $::env(CORNERS) $spef
  set ::clock_tree_built 1
  source $::env(GIBBON_SDC)
  set_propagated_clock [all_clocks]
}
