# SLEW AFTER TIMING REPAIR
# Timing repair restrings some nets with small buffers and inverters of its own. One such inverter
# left a scan enable net of 94 um with 13 loads, whose far SE pins reached 343 ps at the slow corner
# against their 320 ps limit. Design repair runs once more on the global routes, with the same
# margins, and the nets that it changes are routed again.
# The flow's constraints hold scan_en and test_mode by case analysis, and a held net has no slew to
# repair, though sign-off counts its slews in every mode: on the layout of commit ca602c6 the
# flow's own report found no slew over a limit, where sign-off read 327 ps on the scan enable net
# above, over the SE pins' 320 ps limit. Their case analysis is lifted for this repair and set
# again after it.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -global_routing
repair_design_helper
set_case_analysis 0 [get_ports {scan_en test_mode}]
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slew_repair.rpt
estimate_parasitics -global_routing
# The guides were written before this hook: they are written again.
write_guides $::env(RESULTS_DIR)/route.guide
