# ============================================================================
# leaf_balance.tcl
# Early register leaves of the clock tree delayed
# ============================================================================

# The tree builder leaves whole leaves of registers early, and its register
# skew ranged from 19 to 40 ps over layouts of one netlist. A leaf whose
# registers all arrive at least PBS_LEAF_GAP before the latest register gets
# one strong buffer ahead of its loads, on its driver's place, so that it
# moves later by less than that gap. Two rounds are made.
set leaf_gap $::env(PBS_LEAF_GAP)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_count 0

proc register_leaves {} {
  set macro_cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      dict set macro_cells [$inst getName] 1
    }
  }
  set leaves [dict create]
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[dict exists $macro_cells [get_full_name $cell]]} {
      continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1 || [get_name $clocks] ne "clk_core"} {
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend leaves $net [list $pin [get_property $pin arrival_max_rise]]
  }
  return $leaves
}

for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  set leaves [register_leaves]
  set latest -1e9
  dict for {net loads} $leaves {
    foreach load $loads {
      set latest [expr {max($latest, [lindex $load 1])}]
    }
  }

  set delayed 0
  dict for {net loads} $leaves {
    set leaf_latest [tcl::mathfunc::max {*}[lmap load $loads {lindex $load 1}]]
    if {$leaf_latest > $latest - $leaf_gap} {
      continue
    }
    set db_net [$block findNet $net]
    set driver [$db_net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set pins [lmap load $loads {lindex $load 0}]
    set buffer [expr {[llength $pins] > 16 ? "BUFx12f_ASAP7_75t_SL" : "BUFx6f_ASAP7_75t_SL"}]
    insert_buffer -buffer_cell [get_lib_cells */$buffer] -load_pins $pins -location [list $x $y] \
      -buffer_name leaf_delay_$leaf_count -net_name leaf_delay_net_$leaf_count
    incr leaf_count
    incr delayed
  }
  utl::info FLW 960 [format "Leaf balance, round %d: latest register %.1f ps, %d leaves delayed." \
    $round $latest $delayed]
}
estimate_parasitics -placement
