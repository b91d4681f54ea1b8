# ============================================================================
# eco_place.tcl
# Legalization of the patch cells and their timing
# ============================================================================

source [file join [file dirname [info script]] eco_load.tcl]

set movable {}
foreach inst [$block getInsts] {
  if {[string match u_framer.eco_* [clean_name [$inst getName]]]} {
    lappend movable $inst
  }
}

# New registers keep their RTL names
set stream [open $::env(RESULTS_DIR)/eco_1_patch_registers.txt]
while {[gets $stream name] >= 0} {
  lappend movable [$block findInst $name]
}
close $stream
set before [placement_snapshot]
place_cells $movable 15

set moved [changed_instances $before]
set nets {}
foreach inst $moved {
  lappend nets {*}[instance_net_names $inst]
}
note_nets [lsort -unique $nets]

orfs_write_db $::env(RESULTS_DIR)/eco_2_place.odb

# ----------------------------------------------------------------------------
# Timing on placement estimates
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report $::env(REPORTS_DIR)/eco_2_place_loop.rpt
set dispatch [get_cells -quiet {u_framer.u_dispatch.*}]
report_checks -corner slow -from $dispatch -to $dispatch -group_path_count 3 \
  -fields {slew cap fanout} -digits 1 > $report
report_checks -corner slow -through [get_pins -quiet -of_objects [get_cells {u_framer.eco_*}]] \
  -group_path_count 3 -digits 1 >> $report
report_worst_slack -max
report_worst_slack -min
