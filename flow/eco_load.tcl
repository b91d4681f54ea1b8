# ============================================================================
# eco_load.tcl
# Database, corners and constraints of an ECO step
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT).odb eco_0_start.sdc

# Port budgets follow the built tree, as in the clock tree stage. The
# released layout's reserve on the framer clock-gate enables is the ECO's
# to spend, so it is left out here.
set ::clock_tree_built 1
unset -nocomplain ::env(PBS_ECO_RESERVE)
read_sdc $::env(PBS_FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

set block [ord::get_db_block]
set db    [ord::get_db]

proc clean_name {name} {
  return [string map {\\ ""} $name]
}

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------

# One extraction is read into each corner, because a single read left the
# fast corner's hold off in the flow's own report.
proc extracted_timing {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

proc report_corners {report} {
  set dispatch [get_cells -quiet {u_framer.u_dispatch.*}]
  report_checks -from $dispatch -to $dispatch -corner slow -group_path_count 3 \
    -fields {slew cap fanout} -digits 1 > $report
  report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 >> $report
  foreach {corner kind} {slow max slow min fast max fast min} {
    set part $report.$corner
    report_checks -path_delay $kind -corner $corner -group_path_count 5 -format end > $part
    set stream [open $part]
    set text [read $stream]
    close $stream
    file delete $part
    set worst ""
    foreach line [split $text "\n"] {
      if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
      }
    }
    set stream [open $report a]
    puts $stream "\n$kind at $corner: worst slack $worst ps\n$text"
    close $stream
    utl::info ECO 8 "$kind at $corner: worst slack $worst ps"
  }
}

# ----------------------------------------------------------------------------
# Changed instances and nets
# ----------------------------------------------------------------------------

# Each step lists the nets whose pins it changed, for the routing step.
proc note_nets {names} {
  set stream [open $::env(RESULTS_DIR)/$::env(RUN_LOG_NAME_STEM)_nets.txt w]
  foreach name $names {
    puts $stream $name
  }
  close $stream
}

proc instance_net_names {inst} {
  return [lmap net [instance_nets $inst] {$net getName}]
}

proc instance_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend nets $net
    }
  }
  return $nets
}

# Name, master and place of every logic cell, to compare after a step
proc placement_snapshot {} {
  set snapshot [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] isCore] && ![regexp {^(FILLER|TAP|DECAP)} [[$inst getMaster] getName]]} {
      dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $snapshot
}

proc changed_instances {before} {
  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      if {[[$inst getMaster] isCore] && ![regexp {^(FILLER|TAP|DECAP)} [[$inst getMaster] getName]]} {
        lappend changed $inst
      }
      continue
    }
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {$now ne [dict get $before $name]} {
      lappend changed $inst
    }
  }
  return $changed
}

# ----------------------------------------------------------------------------
# Incremental routing
# ----------------------------------------------------------------------------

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

# On a routed block the router can stop with DRT-1231, a pin without an
# access point, on a net that the ECO did not touch. Those nets lose their
# wires too and the route runs again.
proc route_nets {names drc_report} {
  global_route -start_incremental
  set destroyed [destroy_wires $names]
  global_route -end_incremental
  utl::info ECO 3 "Route: [llength $names] changed nets, $destroyed wires taken out."

  set route_args [list -output_drc $drc_report \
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
}

# ----------------------------------------------------------------------------
# Placement of a few cells
# ----------------------------------------------------------------------------

# Fillers within reach of the movable cells are taken out and every other
# cell is locked, so that legalization moves only those. Fillers that
# overlap nothing afterwards are put back under their own names. The gaps
# that are left stay empty, because no later ECO step places fill.
proc bucket_key {x y} {
  set size [expr {10 * [$::block getDbUnitsPerMicron]}]
  return "[expr {$x / $size}],[expr {$y / $size}]"
}

proc place_cells {movable reach_um} {
  set size [expr {10 * [$::block getDbUnitsPerMicron]}]
  set reach [expr {int($reach_um * [$::block getDbUnitsPerMicron])}]
  set buckets [dict create]
  foreach inst $movable {
    lassign [$inst getLocation] x y
    for {set bx [expr {($x - $reach) / $size}]} {$bx <= ($x + $reach) / $size} {incr bx} {
      for {set by [expr {($y - $reach) / $size}]} {$by <= ($y + $reach) / $size} {incr by} {
        dict set buckets "$bx,$by" 1
      }
    }
  }

  set fillers {}
  foreach inst [$::block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(FILLER|DECAP)} $master_name]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {[dict exists $buckets [bucket_key $x $y]]} {
      lappend fillers [list [$inst getName] $master_name $x $y [$inst getOrient]]
      odb::dbInst_destroy $inst
    }
  }

  set free [dict create]
  foreach inst $movable {
    dict set free [$inst getName] 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    if {![dict exists $free [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  detailed_placement

  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Fillers back where they overlap no moved cell
  set rows [dict create]
  foreach inst $movable {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set restored 0
  foreach filler $fillers {
    lassign $filler name master_name x y orient
    set master [$::db findMaster $master_name]
    set x1 [expr {$x + [$master getWidth]}]
    set overlap 0
    if {[dict exists $rows $y]} {
      foreach span [dict get $rows $y] {
        lassign $span left right
        if {$left < $x1 && $right > $x} {
          set overlap 1
          break
        }
      }
    }
    if {!$overlap} {
      set inst [odb::dbInst_create $::block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr restored
    }
  }
  # Gaps left beside moved cells. A gap breaks the n-well of its row, and a
  # well piece cut off from every tap fails the well check.
  set filled [llength [$::block getInsts]]
  filler_placement $::env(FILL_CELLS)
  set filled [expr {[llength [$::block getInsts]] - $filled}]

  global_connect
  check_placement
  utl::info ECO 1 "Placement: [llength $movable] cells legalized, [llength $fillers] fillers\
    taken out, $restored of them put back and $filled gaps filled."
}
