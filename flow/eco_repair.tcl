# ============================================================================
# eco_repair.tcl
# Setup repair of the framer on extracted parasitics
# ============================================================================

source [file join [file dirname [info script]] eco_load.tcl]
source $::env(FASTROUTE_TCL)

set framer [dict create]
set stream [open $::env(ECO_FRAMER_CELLS)]
while {[gets $stream line] >= 0} {
  dict set framer $line 1
}
close $stream

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_3_route.spef
}

# ----------------------------------------------------------------------------
# Long patch branches
# ----------------------------------------------------------------------------

# The patch cells are placed at the mean of what they connect to, which for
# the far test is often tens of microns from a dispatch driver that they
# tap. On a path within 30 ps of failing such loads are moved behind a
# buffer beside the driver, so that the long branch no longer loads the
# path. The paths are taken before the swaps, because a path that the
# swaps leave worst may not be the worst of its endpoint yet.
set setup_margin 2.0
set split_um 20.0
set split_reach [expr {int($split_um * [$block getDbUnitsPerMicron])}]
set split_master [$db findMaster BUFx2_ASAP7_75t_SL]
set split {}
set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 8 \
  -slack_max [expr {$setup_margin + 30.0}] -sort_by_slack]
set seen [dict create]
foreach end $ends {
  foreach pin [[$end path] pins] {
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set driver_inst [$block findInst [get_full_name $cell]]
    if {$driver_inst eq "NULL"} {
      continue
    }
    set iterm [$driver_inst findITerm [lindex [split [get_full_name $pin] /] end]]
    if {$iterm eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    lassign [$driver_inst getLocation] x y
    set far_loads {}
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match u_framer.eco_* [clean_name [$load getName]]]} {
        lassign [$load getLocation] load_x load_y
        if {abs($load_x - $x) + abs($load_y - $y) > $split_reach} {
          lappend far_loads $iterm
        }
      }
    }
    if {[llength $far_loads] == 0 || [llength $far_loads] == [llength [$net getITerms]] - 1} {
      continue
    }
    set index [llength $split]
    set buffer [odb::dbInst_create $block $split_master u_framer.eco_split$index]
    set branch [odb::dbNet_create $block u_framer.eco_split_net$index]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    foreach iterm $far_loads {
      $iterm disconnect
      $iterm connect $branch
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend split $buffer
  }
}
global_connect
utl::info ECO 21 "Repair: [llength $split] long patch branches split off failing paths."

# ----------------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------------

# A framer gate on a failing path is swapped from LVT to its SLVT twin,
# which has the same outline and pins, so that no cell moves and no wire
# changes. Registers and clock gates keep their cells, to leave the clock
# tree as it was.
set swapped {}
for {set round 1} {$round <= 30} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 200 -slack_max $setup_margin -sort_by_slack]
  if {[llength $ends] == 0} {
    break
  }
  set candidates [dict create]
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst eq ""} {
        continue
      }
      set name [get_full_name $inst]
      set cell [get_property $inst ref_name]
      if {[dict exists $framer [clean_name $name]] && ![regexp {^(SDF|DFF|DHL|DLL|ICG)} $cell] &&
          [regexp {^(.*)_ASAP7_75t_L$} $cell -> base]} {
        dict set candidates $name [list $inst ${base}_ASAP7_75t_SL]
      }
    }
  }
  if {[dict size $candidates] == 0} {
    break
  }
  dict for {name swap} $candidates {
    lassign $swap inst twin
    if {[get_lib_cells -quiet */$twin] ne "" && [replace_cell $inst $twin]} {
      lappend swapped $name
    }
  }
  utl::info ECO 9 "Repair round $round: [llength $ends] paths under $setup_margin ps,\
    [dict size $candidates] framer cells swapped."
}

utl::info ECO 7 "Repair: [llength $swapped] framer cells swapped to SLVT."

# ----------------------------------------------------------------------------
# Sizes of the patch cells
# ----------------------------------------------------------------------------

# The patch cells are new, so they may take any size. Each one on a failing
# path goes one drive strength up, in SLVT, round by round, and a round
# that makes the worst slack worse is taken back.
proc next_size {cell} {
  if {![regexp {^(.*)x([0-9p]+)_ASAP7_75t_S?L$} $cell -> family drive]} {
    return ""
  }
  set now [string map {p .} $drive]
  set best ""
  foreach lib_cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_SL] {
    set name [get_name $lib_cell]
    if {![regexp "^${family}x(\[0-9\]+)_ASAP7_75t_SL\$" $name -> size] || $size <= $now} {
      continue
    }
    if {$best eq "" || $size < $best_size} {
      set best $name
      set best_size $size
    }
  }
  return $best
}

set resized [dict create]
set worst [worst_slack -max]
for {set round 1} {$round <= 6 && $worst < $setup_margin} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 50 -slack_max $setup_margin -sort_by_slack]
  set changes {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set inst [get_cells -quiet -of_objects $pin]
      if {$inst eq "" || ![string match u_framer.eco_* [get_full_name $inst]]} {
        continue
      }
      set cell [get_property $inst ref_name]
      set bigger [next_size $cell]
      if {$bigger ne "" && [lsearch -exact -index 0 $changes $inst] < 0} {
        lappend changes [list $inst $cell $bigger]
      }
    }
  }
  if {[llength $changes] == 0} {
    break
  }
  foreach change $changes {
    lassign $change inst cell bigger
    replace_cell $inst $bigger
  }
  set now [worst_slack -max]
  if {$now <= $worst} {
    foreach change $changes {
      lassign $change inst cell bigger
      replace_cell $inst $cell
    }
    break
  }
  foreach change $changes {
    dict set resized [get_full_name [lindex $change 0]] 1
  }
  utl::info ECO 10 "Sizing round $round: [llength $changes] patch cells up, worst setup slack\
    [format %.1f $worst] to [format %.1f $now] ps."
  set worst $now
}
set changed [lmap name [dict keys $resized] {$block findInst $name}]
utl::info ECO 11 "Repair: [llength $changed] patch cells resized."
foreach buffer $split {
  if {[lsearch -exact $changed $buffer] < 0} {
    lappend changed $buffer
  }
}

# ----------------------------------------------------------------------------
# Placement and routing of the repaired cells
# ----------------------------------------------------------------------------

set drc_report $::env(REPORTS_DIR)/eco_4_repair_drc.rpt
if {[llength $changed] > 0} {
  set moving [placement_snapshot]
  place_cells $changed 15
  set nets {}
  foreach inst [changed_instances $moving] {
    lappend nets {*}[instance_net_names $inst]
  }
  foreach inst $changed {
    lappend nets {*}[instance_net_names $inst]
  }
  set nets [lsort -unique $nets]
  note_nets $nets
  route_nets $nets $drc_report
} else {
  note_nets {}
  file copy -force $::env(REPORTS_DIR)/eco_3_route_drc.rpt $drc_report
}

orfs_write_db $::env(RESULTS_DIR)/eco_4_repair.odb

# ----------------------------------------------------------------------------
# Timing on extracted parasitics
# ----------------------------------------------------------------------------

extracted_timing $::env(RESULTS_DIR)/eco_4_repair.spef
report_corners $::env(REPORTS_DIR)/eco_4_repair_timing.rpt
