# ============================================================================
# leaf_balance.tcl
# Early ungated register leaves of the clock tree delayed
# ============================================================================

set leaf_gap $::env(PBS_LEAF_GAP)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Whether a clock net lies behind a clock gate, through buffers and
# inverters alone
proc behind_gate {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

# Register leaves of clk_core at SS, each as its net, pins, earliest and
# latest late arrival
proc register_leaves {} {
  set leaves [dict create]
  foreach pin [all_registers -edge_triggered -rise_clock clk_core -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[string match fake* [get_property $cell ref_name]]} {
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    set arrival [get_property $pin arrival_max_rise]
    if {[dict exists $leaves $net]} {
      lassign [dict get $leaves $net] pins earliest latest
      dict set leaves $net [list [lappend pins $pin] [expr {min($earliest, $arrival)}] \
        [expr {max($latest, $arrival)}]]
    } else {
      dict set leaves $net [list [list $pin] $arrival $arrival]
    }
  }
  return $leaves
}

# The placement estimate reads the far leaves early, so the leaves are timed
# on a global route, which the routing stage makes again from the start.
proc routed_leaves {} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
  return [register_leaves]
}

proc latest_register {leaves} {
  return [tcl::mathfunc::max {*}[lmap {net leaf} $leaves {lindex $leaf 2}]]
}

proc register_spread {leaves} {
  set earliest [tcl::mathfunc::min {*}[lmap {net leaf} $leaves {lindex $leaf 1}]]
  return [expr {[latest_register $leaves] - $earliest}]
}

# ----------------------------------------------------------------------------
# Early leaves
# ----------------------------------------------------------------------------

# A delay behind a clock gate would move the registers and leave the gate's
# clock where it was, so the gate's enable paths would lose what the leaf
# gains. Gated leaves are left as the tree builder made them.
set before [routed_leaves]
set latest [latest_register $before]
set spread_before [register_spread $before]
set delays [dict create]
set gated 0
dict for {net leaf} $before {
  lassign $leaf pins earliest leaf_latest
  if {$leaf_latest > $latest - $leaf_gap} {
    continue
  }
  set db_net [$block findNet $net]
  if {[behind_gate $db_net]} {
    incr gated
    continue
  }
  set driver [$db_net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set box [[$driver getInst] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set buffer_cell [expr {[llength $pins] > 16 ? "BUFx12f_ASAP7_75t_SL" : "BUFx6f_ASAP7_75t_SL"}]
  set index [dict size $delays]
  set buffer [insert_buffer -buffer_cell [get_lib_cells */$buffer_cell] -load_pins $pins \
    -location [list $x $y] -buffer_name leaf_delay_$index -net_name leaf_delay_net_$index]
  dict set delays $net [list [get_full_name $buffer] $leaf]
}

# ----------------------------------------------------------------------------
# Delays kept where they help
# ----------------------------------------------------------------------------

# A delay stays if its leaf ends later than before and no later than the
# latest register before. Otherwise its loads go back to the leaf net.
set after [routed_leaves]
set kept 0
dict for {net delay} $delays {
  lassign $delay buffer_name leaf
  lassign $leaf pins earliest leaf_latest
  set buffer [$block findInst $buffer_name]
  set delay_net [[$buffer findITerm Y] getNet]
  lassign [dict get $after [$delay_net getName]] new_pins new_earliest new_latest
  set helps [expr {$new_earliest > $earliest && $new_latest <= $latest}]
  if {$helps} {
    incr kept
  } else {
    set leaf_net [$block findNet $net]
    foreach iterm [$delay_net getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $leaf_net
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $delay_net
  }
  utl::info FLW 961 [format "Leaf %s, %d registers: %.1f to %.1f ps before, %.1f to %.1f ps with the delay, %s." \
    $net [llength $pins] $earliest $leaf_latest $new_earliest $new_latest [expr {$helps ? "kept" : "taken out"}]]
}

set final [routed_leaves]
utl::info FLW 960 [format "Leaf balance: %d early leaves delayed, %d kept, %d gated leaves left. Latest register %.1f ps, register spread %.1f ps before and %.1f ps after." \
  [dict size $delays] $kept $gated $latest $spread_before [register_spread $final]]
estimate_parasitics -placement
