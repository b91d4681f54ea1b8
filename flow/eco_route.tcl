# ============================================================================
# eco_route.tcl
# Incremental global and detailed routing of the changed nets
# ============================================================================

source [file join [file dirname [info script]] eco_load.tcl]
source $::env(FASTROUTE_TCL)

set names {}
foreach step {eco_1_patch eco_2_place} {
  set stream [open $::env(RESULTS_DIR)/${step}_nets.txt]
  while {[gets $stream line] >= 0} {
    lappend names $line
  }
  close $stream
}
set names [lsort -unique $names]

route_nets $names $::env(REPORTS_DIR)/eco_3_route_drc.rpt

orfs_write_db $::env(RESULTS_DIR)/eco_3_route.odb

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

extracted_timing $::env(RESULTS_DIR)/eco_3_route.spef
report_corners $::env(REPORTS_DIR)/eco_3_route_timing.rpt
