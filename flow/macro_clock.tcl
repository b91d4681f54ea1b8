# ============================================================================
# macro_clock.tcl
# Macro clock pins ahead of the register tree
# ============================================================================

# The plan reaches every macro clock pin about 35 ps before the mean
# register clock, so that the macro inputs' 50 ps of hold costs fewer
# buffers (design review R12). The tree builder balances the macros with
# the registers instead (1.2 ps late on R9). Each macro is clocked through
# a clock gate of its own (one for each buffer half and schema table, one
# for each bank pair), and behind the gate one or two buffers drive the
# macro pins' 25 fF each. Moving a macro pin up the tree loaded buffers that
# also clock registers, and made both later (R6); moving its gate up the
# tree made the macros early but the register skew 54.7 ps (R11).
#
# The branch from the gate's driver to the macro pins is made faster
# instead, and the tree above it is left as it is. Three changes are tried
# on each gate, alone and together: a faster gate (SLVT, of one to three
# times the drive); the gate's clock taken one level up the tree, from the
# input of the buffer that drives it; and the first level of buffers behind
# the gate bypassed, where all that it drives are buffers. Each choice is timed with
# the placement's wire estimate, and the one whose macro pins come nearest
# the aim, with their clock slew within the bound, is kept. Sourced by
# cts_finish.tcl once the clocks are propagated.

global macro_clock_lead macro_clock_slew
set macro_clock_lead $::env(PBS_MACRO_CLOCK_LEAD)
set macro_clock_slew $::env(PBS_MACRO_CLOCK_SLEW)
set gate_masters {ICGx1_ASAP7_75t_SL ICGx2_ASAP7_75t_SL ICGx3_ASAP7_75t_SL}

proc clock_arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late  [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    utl::error FLW 941 "No clock arrival at [get_full_name $pin]."
  }
  return [expr {($early + $late) / 2.0}]
}

# Mean register clock on clk_core; the spread is kept in ::register_spread
proc mean_register_clock {} {
  set sum 0.0
  set count 0
  set low 1e9
  set high -1e9
  foreach pin [all_registers -edge_triggered -rise_clock clk_core -clock_pins] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set arrival [clock_arrival $pin]
    set sum [expr {$sum + $arrival}]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 942 "No register on clk_core."
  }
  set ::register_spread [expr {$high - $low}]
  return [expr {$sum / $count}]
}

proc macro_clock_iterms {} {
  set iterms {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    foreach lib_pin [get_lib_pins [[$inst getMaster] getName]/*] {
      if {[get_property $lib_pin is_clock] && [get_property $lib_pin direction] eq "input"} {
        lappend iterms [$inst findITerm [get_name $lib_pin]]
      }
    }
  }
  return [lsort -unique $iterms]
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# The clock gate that a macro clock pin hangs from, through buffers alone
proc macro_gate {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return $inst
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Mean lead of a gate's macro pins, and their largest clock slew
proc gate_timing {iterms register_mean} {
  set sum 0.0
  set slew 0.0
  foreach iterm $iterms {
    set pin [sta_pin $iterm]
    set sum [expr {$sum + $register_mean - [clock_arrival $pin]}]
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  return [list [expr {$sum / [llength $iterms]}] $slew]
}

# Loads of a net other than its driver
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || ![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Pin moves that a change makes: a list of {iterm net_off net_on}
proc output_bypass {gate} {
  set out_net [[$gate findITerm GCLK] getNet]
  set moves {}
  foreach load [net_loads $out_net] {
    set inst [$load getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return {}
    }
    set buffer_net [[$inst findITerm Y] getNet]
    foreach deeper [net_loads $buffer_net] {
      if {![string match BUF* [[[$deeper getInst] getMaster] getName]]} {
        return {}
      }
      lappend moves [list $deeper $buffer_net $out_net]
    }
  }
  return [expr {[llength $moves] <= 8 ? $moves : {}}]
}

# The gate's clock taken one level up the tree: from the input of the
# buffer that drives it. Where that buffer clocks the gate alone, it is a
# delay that the tree put in; elsewhere the move adds the gate's clock pin
# of about 1 fF to a tree net nearby.
proc clock_bypass {gate} {
  set clock_pin [$gate findITerm CLK]
  set clock_net [$clock_pin getNet]
  set driver [$clock_net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} {
    return {}
  }
  return [list [list $clock_pin $clock_net [[$inst findITerm A] getNet]]]
}

proc apply_moves {moves on} {
  foreach move $moves {
    lassign $move iterm net_off net_on
    set net [expr {$on ? $net_on : $net_off}]
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
}

set block [ord::get_db_block]
set db [ord::get_db]
estimate_parasitics -placement
set register_mean [mean_register_clock]
set spread_before $::register_spread
set before {}
set gates [dict create]
foreach iterm [macro_clock_iterms] {
  lappend before [expr {$register_mean - [clock_arrival [sta_pin $iterm]]}]
  set gate [macro_gate $iterm]
  if {$gate eq ""} {
    utl::warn FLW 945 "[[$iterm getInst] getName] is not clocked through a clock gate and buffers; its clock stays."
    continue
  }
  dict lappend gates [$gate getName] $iterm
}

# A gate whose clock moves up leaves its old tree net lighter, so the
# registers there come earlier and the register spread can grow. The best
# choice with the move is kept only if the spread stays within the bound
# that PBS_MACRO_CLOCK_SPREAD adds to the spread before any change;
# otherwise the best choice without it is taken.
set spread_bound [expr {$spread_before + $::env(PBS_MACRO_CLOCK_SPREAD)}]
set changes [dict create master 0 clock 0 output 0 refused 0]
proc apply_choice {gate choice clock_moves output_moves} {
  lassign $choice master clock_on output_on
  $gate swapMaster [[ord::get_db] findMaster $master]
  apply_moves $clock_moves $clock_on
  apply_moves $output_moves $output_on
}
dict for {gate_name iterms} $gates {
  set gate [$block findInst $gate_name]
  set original [[$gate getMaster] getName]
  set clock_moves [clock_bypass $gate]
  set output_moves [output_bypass $gate]
  lassign [gate_timing $iterms $register_mean] lead slew
  set best [dict create 0 [list $original 0 0] 1 {}]
  set best_error [dict create 0 [expr {abs($lead - $macro_clock_lead)}] 1 1e9]
  foreach clock_on [expr {[llength $clock_moves] ? {0 1} : {0}}] {
    apply_moves $clock_moves $clock_on
    foreach output_on [expr {[llength $output_moves] ? {0 1} : {0}}] {
      apply_moves $output_moves $output_on
      foreach master [concat [list $original] $gate_masters] {
        $gate swapMaster [$db findMaster $master]
        estimate_parasitics -placement
        lassign [gate_timing $iterms $register_mean] lead slew
        set error [expr {abs($lead - $macro_clock_lead)}]
        if {$slew <= $macro_clock_slew && $error < [dict get $best_error $clock_on]} {
          dict set best $clock_on [list $master $clock_on $output_on]
          dict set best_error $clock_on $error
        }
      }
    }
  }
  set choice [dict get $best 0]
  if {[dict get $best_error 1] < [dict get $best_error 0]} {
    apply_choice $gate [dict get $best 1] $clock_moves $output_moves
    estimate_parasitics -placement
    mean_register_clock
    if {$::register_spread <= $spread_bound} {
      set choice [dict get $best 1]
    } else {
      dict incr changes refused
    }
  }
  apply_choice $gate $choice $clock_moves $output_moves
  lassign $choice master clock_on output_on
  dict incr changes master [expr {$master ne $original}]
  dict incr changes clock $clock_on
  dict incr changes output $output_on
}

# Buffers that now drive nothing
set removed 1
set dropped 0
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set out_net [[$inst findITerm Y] getNet]
    if {$out_net eq "NULL" || [llength [$out_net getITerms]] > 1 || [llength [$out_net getBTerms]] > 0} {
      continue
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    set removed 1
    incr dropped
  }
}

estimate_parasitics -placement
set register_mean [mean_register_clock]
set after {}
foreach iterm [macro_clock_iterms] {
  lappend after [expr {$register_mean - [clock_arrival [sta_pin $iterm]]}]
}
proc lead_summary {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [format "mean %.1f ps, %.1f to %.1f ps" $mean \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
dict for {gate_name iterms} $gates {
  lassign [gate_timing $iterms $register_mean] lead slew
  utl::info FLW 946 [format "Macro clock lead %.1f ps, slew %.1f ps, behind %s (%s)." \
    $lead $slew $gate_name [[[$block findInst $gate_name] getMaster] getName]]
}
utl::info FLW 943 [format "Macro clock lead before: %s; register spread %.1f ps." [lead_summary $before] $spread_before]
utl::info FLW 944 "Macro clock lead after: [lead_summary $after]; register spread [format %.1f $::register_spread] ps; [dict size $gates] gates, [dict get $changes master] swapped, [dict get $changes clock] clocks moved up ([dict get $changes refused] refused for the spread), [dict get $changes output] output buffers bypassed, $dropped buffers removed."
