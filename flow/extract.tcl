foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(DEF_FILE)

# VIA RESISTANCE
# The technology LEF gives the cut layers no resistance, so extraction would leave the vias out.
# Each cut takes the platform's figure for estimates, which is in kilohms there.
set rc_file [open $::env(PLATFORM_DIR)/setRC.tcl]
set rc_text [read $rc_file]
close $rc_file
set cuts [regexp -all -inline {set_layer_rc -via (V[0-9]) -resistance ([0-9.eE+-]+)} $rc_text]
if {[llength $cuts] != 24} {
  error "extract: expected the resistance of V1 to V8 in the platform's setRC.tcl, found [expr {[llength $cuts] / 3}]"
}
foreach {match layer kilohms} $cuts {
  [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
}

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
