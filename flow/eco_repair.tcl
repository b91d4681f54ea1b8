# ============================================================================
# eco_repair.tcl
# Framer setup and hold repair on extracted parasitics
# ============================================================================

source [file join [file dirname [info script]] eco_load.tcl]
source $::env(FASTROUTE_TCL)

# Cells that layout added carry no unit path, so they never count as framer.
proc framer_cell {name} {
  return [string match {u_framer.*} [clean_name $name]]
}

foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_3_route.spef
}

# ----------------------------------------------------------------------------
# Long patch branches
# ----------------------------------------------------------------------------

# Patch loads far from the driver that they tap move behind a buffer beside
# it, so the long branch stops loading the path. Paths are taken before any
# swap, since a swap can hide an endpoint's other near-failing paths.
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
    if {$driver_inst eq "NULL" || ![framer_cell [$driver_inst getName]]} {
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
# Setup: threshold and size of framer gates
# ----------------------------------------------------------------------------

# SLVT twin first, then one drive strength up in SLVT. A change that lowers
# the worst or the total slack is taken back. Flops and clock gates keep
# their cells, since they are sinks of the clock tree, which the ECO keeps.
proc sizable {inst} {
  return [expr {[framer_cell [get_full_name $inst]] &&
    ![regexp {^(DFF|SDF|DHL|DLL|ICG|TIE)} [get_property $inst ref_name]]}]
}

proc vt_twin {cell} {
  if {[regexp {^(.*)_ASAP7_75t_L$} $cell -> base] && [get_lib_cells -quiet */${base}_ASAP7_75t_SL] ne ""} {
    return ${base}_ASAP7_75t_SL
  }
  return ""
}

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

proc end_slack {end} {
  return [get_property [get_property $end endpoint] slack_max]
}

set resize_limit [expr {int($::env(ECO_RESIZE_LIMIT))}]
set resized [dict create]
set upsized {}

proc resize_framer {} {
  global resized upsized resize_limit setup_margin
  for {set round 1} {$round <= 8 && [dict size $resized] < $resize_limit} {incr round} {
    set ends [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
      -slack_max $setup_margin -sort_by_slack]
    if {[llength $ends] == 0} {
      break
    }
    set tried [dict create]
    set kept 0
    foreach end $ends {
      foreach pin [[$end path] pins] {
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set inst [get_cells -quiet -of_objects $pin]
        if {$inst eq "" || [dict exists $tried [get_full_name $inst]] || ![sizable $inst]} {
          continue
        }
        set name [get_full_name $inst]
        dict set tried $name 1
        set cell [get_property $inst ref_name]
        set worst [worst_slack -max]
        set total [total_negative_slack -max]
        set before [end_slack $end]
        foreach bigger [list [vt_twin $cell] [next_size $cell]] {
          if {$bigger eq "" || ![replace_cell $inst $bigger]} {
            continue
          }
          if {[end_slack $end] > $before + 0.05 && [worst_slack -max] >= $worst - 0.05 &&
              [total_negative_slack -max] >= $total - 0.05} {
            if {![dict exists $resized $name]} {
              dict set resized $name $cell
            }
            if {![regexp {_L$} $cell] || [string map {_L _SL} $cell] ne $bigger} {
              lappend upsized $name
            }
            incr kept
            break
          }
          replace_cell $inst $cell
        }
        if {[dict size $resized] >= $resize_limit} {
          break
        }
      }
      if {[dict size $resized] >= $resize_limit} {
        break
      }
    }
    utl::info ECO 9 "Setup round $round: [llength $ends] ends under $setup_margin ps,\
      [dict size $tried] framer gates tried, $kept changed, worst [format %.1f [worst_slack -max]] ps."
    if {$kept == 0} {
      break
    }
  }
}

resize_framer

# ----------------------------------------------------------------------------
# Setup: fan-out of framer drivers
# ----------------------------------------------------------------------------

# Gate loads with setup to spare move behind a buffer beside the driver.
# Register pins stay, so that sign-off's frozen check can name every
# register that the ECO touches. A split that does not raise the worst
# slack is taken back.
set fanout_min 6
set fanout_room 30.0
set fanout_split 0
for {set round 1} {$round <= 6} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -slack_max $setup_margin -sort_by_slack]
  set done 0
  foreach end $ends {
    set pins [[$end path] pins]
    for {set index 0} {$index < [llength $pins] - 1} {incr index} {
      set pin [lindex $pins $index]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq "" || ![framer_cell [get_full_name $cell]]} {
        continue
      }
      set driver_inst [$block findInst [get_full_name $cell]]
      set net [[$driver_inst findITerm [lindex [split [get_full_name $pin] /] end]] getNet]
      if {$net eq "NULL" || [llength [$net getITerms]] - 1 < $fanout_min} {
        continue
      }
      set next [get_full_name [lindex $pins [expr {$index + 1}]]]
      set spare {}
      foreach load_pin [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"] {
        if {[get_full_name $load_pin] eq $next || [get_property $load_pin slack_max] <= $setup_margin + $fanout_room} {
          continue
        }
        set load [$block findInst [get_full_name [get_cells -of_objects $load_pin]]]
        if {$load ne "NULL" && [framer_cell [$load getName]] &&
            ![regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$load getMaster] getName]]} {
          lappend spare [$load findITerm [lindex [split [get_full_name $load_pin] /] end]]
        }
      }
      if {[llength $spare] < 2} {
        continue
      }
      set worst [worst_slack -max]
      set index_name [llength $split]
      set buffer [odb::dbInst_create $block $split_master u_framer.eco_split$index_name]
      set branch [odb::dbNet_create $block u_framer.eco_split_net$index_name]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $branch
      foreach iterm $spare {
        $iterm disconnect
        $iterm connect $branch
      }
      lassign [$driver_inst getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      if {[worst_slack -max] > $worst + 0.05} {
        lappend split $buffer
        incr fanout_split
        incr done
        break
      }
      foreach iterm $spare {
        $iterm disconnect
        $iterm connect $net
      }
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $branch
    }
  }
  if {$done == 0} {
    break
  }
}
global_connect
utl::info ECO 15 "Setup: $fanout_split framer drivers split, worst [format %.1f [worst_slack -max]] ps."

resize_framer

set upsized [lsort -unique $upsized]
utl::info ECO 7 "Setup: [dict size $resized] framer gates changed, [llength $upsized] of them to a larger cell."

# ----------------------------------------------------------------------------
# Hold: delay on framer nets
# ----------------------------------------------------------------------------

# Only framer pins driven by framer cells, with setup slack for the buffer.
# Other ends are listed.
set hold_margin [expr {double($::env(ECO_HOLD_MARGIN))}]
set hold_master BUFx2_ASAP7_75t_L
set hold_setup_room 25.0
set held {}
set refused [dict create]
set units [$block getDbUnitsPerMicron]
for {set round 1} {$round <= 4} {incr round} {
  set ends [find_timing_paths -path_delay min -corner fast -group_path_count 50 -endpoint_path_count 1 \
    -slack_max $hold_margin -sort_by_slack]
  set inserted 0
  foreach end $ends {
    set pin [get_property $end endpoint]
    set pin_name [get_full_name $pin]
    set inst [get_cells -quiet -of_objects $pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$inst eq "" || $net eq ""} {
      dict set refused $pin_name "a port"
      continue
    }
    set driver ""
    foreach other [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set driver [get_cells -of_objects $other]
    }
    if {![framer_cell [get_full_name $inst]] || $driver eq "" || ![framer_cell [get_full_name $driver]]} {
      dict set refused $pin_name "outside the framer"
      continue
    }
    if {[get_property $pin slack_max] < $setup_margin + $hold_setup_room} {
      dict set refused $pin_name "no setup slack"
      continue
    }
    set load [$block findInst [get_full_name $inst]]
    lassign [$load getLocation] x y
    set buffer [insert_buffer -buffer_cell $hold_master -load_pins [list $pin_name] \
      -buffer_name u_framer.eco_hold -net_name u_framer.eco_hold_net \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]]
    lappend held [get_full_name $buffer]
    dict unset refused $pin_name
    incr inserted
  }
  utl::info ECO 12 "Hold round $round: [llength $ends] ends under $hold_margin ps at FF,\
    $inserted buffers, worst [format %.1f [worst_slack -min]] ps."
  if {$inserted == 0} {
    break
  }
}
dict for {pin reason} $refused {
  utl::warn ECO 13 "Hold: $pin left as it is, $reason."
}
utl::info ECO 14 "Hold: [llength $held] buffers on framer nets."

set changed {}
foreach name [concat $upsized $held] {
  lappend changed [$block findInst $name]
}
foreach buffer $split {
  lappend changed $buffer
}
set changed [lsort -unique $changed]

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
