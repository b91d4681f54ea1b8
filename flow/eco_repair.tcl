# ============================================================================
# eco_repair.tcl
# Setup and hold repair of the framer on extracted parasitics
# ============================================================================

source [file join [file dirname [info script]] eco_load.tcl]
source $::env(FASTROUTE_TCL)

# ----------------------------------------------------------------------------
# Cells and nets held
# ----------------------------------------------------------------------------

# Only the framer's cells may change. Every other cell is held, and so is
# every net with a pin on a held cell, so that no repair buffer lands
# outside the framer.
set framer [dict create]
set stream [open $::env(ECO_FRAMER_CELLS)]
while {[gets $stream line] >= 0} {
  dict set framer $line 1
}
close $stream

set held_cells 0
foreach inst [$block getInsts] {
  set name [clean_name [$inst getName]]
  if {![dict exists $framer $name] && ![string match u_framer.eco_* $name]} {
    $inst setDoNotTouch 1
    incr held_cells
  }
}
set held_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isDoNotTouch]} {
      $net setDoNotTouch 1
      incr held_nets
      break
    }
  }
}
utl::info ECO 6 "Repair: $held_cells cells and $held_nets nets held outside the framer."

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set before [placement_snapshot]
# Ends that already meet the hold margin get no padding, which would add
# cells for a margin that the flow does not ask for.
repair_routed_timing -rounds 3 -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(RCX_RULES)] -hold_args {-hold_missed_only}

# New cells take the framer's ECO prefix, so that every added cell is
# named under the framer.
set changed [changed_instances $before]
set renamed 0
foreach inst $changed {
  if {![dict exists $before [$inst getName]]} {
    $inst rename "u_framer.eco_repair[incr renamed]"
  }
}
note_nets [lsort -unique [concat {*}[lmap inst $changed {instance_net_names $inst}]]]
utl::info ECO 7 "Repair: [llength $changed] cells added, resized or moved, $renamed of them added."

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

orfs_write_db $::env(RESULTS_DIR)/eco_4_repair.odb

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

extracted_timing $::env(RESULTS_DIR)/eco_4_repair.spef
report_corners $::env(REPORTS_DIR)/eco_4_repair_timing.rpt
