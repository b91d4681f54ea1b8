# ============================================================================
# eco_timing.tcl
# Extracted timing of an ECO step at both corners
# ============================================================================

source [file join [file dirname [info script]] eco_load.tcl]

extracted_timing $::env(RESULTS_DIR)/$::env(ECO_INPUT).spef
report_corners $::env(REPORTS_DIR)/$::env(ECO_INPUT)_timing.rpt
