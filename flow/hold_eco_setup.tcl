# Setup at the slow corner of the database before or after the hold ECO, on the SPEF that the ECO
# extracted from it.
set session_db $::env(ECO_REPORT_DB)
source [file join [file dirname [info script]] corner_session.tcl]
read_parasitics $::env(RESULTS_DIR)/$::env(ECO_REPORT_SPEF)
puts [format "Hold ECO %s: worst setup %.1f ps at the %s corner" $::env(ECO_REPORT_TITLE) [worst_slack -max] \
  $::env(CORNERS)]
