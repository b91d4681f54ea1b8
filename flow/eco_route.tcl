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

proc destroy_wires {names} {
  set count 0
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

global_route -start_incremental
set destroyed [destroy_wires $names]
global_route -end_incremental
utl::info ECO 3 "Route: [llength $names] changed nets, $destroyed wires taken out."

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# On a routed block the router can stop with DRT-1231, a pin without an
# access point, on a net that the ECO did not touch. Those nets lose their
# wires too and the route runs again.
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_3_route_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$route_args} message]} {
    break
  }
  set blocked [regexp -all -inline {DRT-1231[^\n]*} $message]
  if {$attempt >= 3 || [llength $blocked] == 0} {
    utl::error ECO 4 "Detailed route failed: $message"
  }
  set more {}
  foreach line $blocked {
    foreach {match name} [regexp -all -inline {net ([^ ,.]+)} $line] {
      lappend more $name
    }
  }
  utl::warn ECO 5 "Detailed route stopped on DRT-1231, [llength $more] more nets routed again."
  global_route -start_incremental
  destroy_wires $more
  global_route -end_incremental
}

orfs_write_db $::env(RESULTS_DIR)/eco_3_route.odb

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

extracted_timing $::env(RESULTS_DIR)/eco_3_route.spef
report_corners $::env(REPORTS_DIR)/eco_3_route_timing.rpt
