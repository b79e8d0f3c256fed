# SLEW AFTER TIMING REPAIR
# Timing repair after global routing restrings some nets with small buffers and inverters of its own,
# and it does not hold them to the slew margin. One such inverter left a scan enable net of 94 um
# with 13 loads, whose far SE pins reached 343 ps at the slow corner against their 320 ps limit.
# Design repair runs once more on the global routes, with the same margins, and the nets that it
# changes are routed again.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
estimate_parasitics -global_routing
# The guides were written before this hook: they are written again.
write_guides $::env(RESULTS_DIR)/route.guide
