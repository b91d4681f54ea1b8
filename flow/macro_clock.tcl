# ============================================================================
# macro_clock.tcl
# Macro clock pins into their lead windows
# ============================================================================

global scene windows guard register_pins register_mean tap_places

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set windows [dict create]
foreach {type low high} $::env(PBS_MACRO_CLOCK_WINDOWS) {
  dict set windows $type [list $low $high]
}
set guard $::env(PBS_MACRO_CLOCK_GUARD)
set slew_bound $::env(PBS_MACRO_CLOCK_SLEW)
set delay_buffer BUFx2_ASAP7_75t_SL
set fanout_limit 8

# Leads are taken at the slow scene alone. The pin properties give the
# earliest arrival over all scenes, which mixes FF into the figure and made
# the leads of run R14 read about a fifth short.
set scene [lindex $::env(CORNERS) 0]

# ----------------------------------------------------------------------------
# Arrivals and leads
# ----------------------------------------------------------------------------

proc clock_arrival {pin {missing error}} {
  with_output_to_variable text [list report_arrival -scene $::scene -digits 4 $pin]
  if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    if {$missing ne "error"} {
      return $missing
    }
    utl::error FLW 941 "No clock arrival at [get_full_name $pin] in scene $::scene."
  }
  return [expr {($early + $late) / 2.0}]
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

set register_pins {}
foreach pin [all_registers -edge_triggered -rise_clock clk_core -clock_pins] {
  if {![string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend register_pins $pin
  }
}
if {![llength $register_pins]} {
  utl::error FLW 942 "No register on clk_core."
}

proc mean_register_clock {} {
  set sum 0.0
  foreach pin $::register_pins {
    set sum [expr {$sum + [clock_arrival $pin]}]
  }
  return [expr {$sum / [llength $::register_pins]}]
}

# Late arrivals are enough to compare spreads, and far cheaper than the
# midway figure.
proc register_spread {} {
  set low 1e9
  set high -1e9
  foreach pin $::register_pins {
    set arrival [get_property $pin arrival_max_rise]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
  }
  return [expr {$high - $low}]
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

proc pin_lead {iterm} {
  return [expr {$::register_mean - [clock_arrival [sta_pin $iterm]]}]
}

proc pin_window {iterm} {
  return [dict get $::windows [[[$iterm getInst] getMaster] getName]]
}

# Aim at the middle of the window, but no more than 20 ps above its bottom,
# because a larger lead takes time from the register-to-macro paths.
proc pin_aim {iterm} {
  lassign [pin_window $iterm] low high
  return [expr {min(($low + $high) / 2.0, $low + 20.0)}]
}

# Distance of a lead from its window less the guard, zero inside
proc pin_miss {iterm lead} {
  lassign [pin_window $iterm] low high
  set low [expr {$low + $::guard}]
  set high [expr {$high - $::guard}]
  return [expr {$lead < $low ? $low - $lead : ($lead > $high ? $lead - $high : 0.0)}]
}

# Cost of a gate's pins (a miss weighs far more than the distance from the
# aim), their mean lead and their largest clock slew
proc gate_timing {iterms} {
  set cost 0.0
  set sum 0.0
  set slew 0.0
  foreach iterm $iterms {
    set lead [pin_lead $iterm]
    set cost [expr {$cost + abs($lead - [pin_aim $iterm]) + 20.0 * [pin_miss $iterm $lead]}]
    set sum [expr {$sum + $lead}]
    set slew [expr {max($slew, [get_property [sta_pin $iterm] slew_max_rise])}]
  }
  return [list $cost [expr {$sum / [llength $iterms]}] $slew]
}

proc pin_leads {} {
  set leads [dict create]
  foreach iterm [macro_clock_iterms] {
    dict lappend leads [[[$iterm getInst] getMaster] getName] [pin_lead $iterm]
  }
  return $leads
}

proc lead_summary {leads} {
  set parts {}
  foreach type [lsort [dict keys $leads]] {
    set values [dict get $leads $type]
    lappend parts [format "%s %.1f to %.1f ps" $type \
                     [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
  }
  return [join $parts ", "]
}

# ----------------------------------------------------------------------------
# Tree structure
# ----------------------------------------------------------------------------

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || ![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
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

proc iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Ungated nets of clk_core, from the port down through the tree's buffers.
# Each is kept with its driver and loads as {iterm x y}.
proc tree_points {} {
  set root [[[ord::get_db_block] findBTerm clk_core] getNet]
  set nets [list $root]
  set tree_points [dict create]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    set points {}
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend points [list $driver {*}[iterm_center $driver]]
    }
    foreach load [net_loads $net] {
      lappend points [list $load {*}[iterm_center $load]]
      set inst [$load getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set out_net [[$inst findITerm Y] getNet]
        if {$out_net ne "NULL"} {
          lappend nets $out_net
        }
      }
    }
    dict set tree_points $net $points
  }
  return $tree_points
}

# Tree nets within reach of a point, each as {net distance nearest_iterm}
proc nets_near {tree_points x y reach} {
  set near {}
  dict for {net points} $tree_points {
    set best 1e18
    set nearest ""
    foreach point $points {
      lassign $point iterm px py
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $iterm
      }
    }
    if {$best <= $reach} {
      lappend near [list $net $best $nearest]
    }
  }
  return $near
}

# ----------------------------------------------------------------------------
# Leads before
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set register_mean [mean_register_clock]
set spread_before [register_spread]
set leads_before [pin_leads]

set gates [dict create]
foreach iterm [macro_clock_iterms] {
  set gate [macro_gate $iterm]
  if {$gate eq ""} {
    utl::error FLW 945 "[[$iterm getInst] getName] is not clocked through a clock gate and buffers."
  }
  dict lappend gates [$gate getName] $iterm
}

# ----------------------------------------------------------------------------
# Gate clocks from the tree
# ----------------------------------------------------------------------------

# Each gate is clocked from a tap buffer of its own on a tree net. Hung on
# the net directly, the gate's pin and wire made the registers below it
# later, and the register spread stopped most moves.
foreach gate_name [dict keys $gates] {
  set gate [$block findInst $gate_name]
  regsub {_75t_[A-Z]+$} [[$gate getMaster] getName] _75t_SL master
  $gate swapMaster [$db findMaster $master]
}
estimate_parasitics -placement

proc place_tap {tap net x y} {
  set input [$tap findITerm A]
  if {[$input getNet] ne $net} {
    $input disconnect
    $input connect $net
  }
  $tap setLocation $x $y
  $tap setPlacementStatus PLACED
}

# The gate's clock as a list: the tap buffer, its net, the tree net and the
# distance and place of the tap, or the home net alone
proc gate_clock {gate} {
  set net [[$gate findITerm CLK] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match macro_clock_tap_* [[$driver getInst] getName]]} {
    set tap [$driver getInst]
    return [list $tap $net [[$tap findITerm A] getNet] {*}[dict get $::tap_places [$tap getName]]]
  }
  return [list "" $net]
}

set tree_points [tree_points]
set tap_master [$db findMaster BUFx4_ASAP7_75t_SL]
set tap_places [dict create]
set spread_bound [expr {max($spread_before + $::env(PBS_MACRO_CLOCK_SPREAD), $::env(PBS_MACRO_CLOCK_SPREAD_LIMIT))}]
set tap_count 0
set refused 0

# The second pass takes up the gates that the moves of the others, and the
# new mean register clock, left outside their windows.
foreach pass {1 2} {
  if {$pass > 1} {
    estimate_parasitics -placement
    set register_mean [mean_register_clock]
  }
  dict for {gate_name iterms} $gates {
    set gate [$block findInst $gate_name]
    set clock_iterm [$gate findITerm CLK]
    set before [gate_clock $gate]
    lassign $before tap tap_net
    if {$pass > 1} {
      set misses 0.0
      foreach iterm $iterms {
        set misses [expr {$misses + [pin_miss $iterm [pin_lead $iterm]]}]
      }
      if {$misses == 0.0} {
        continue
      }
    }
    lassign [iterm_center $clock_iterm] x y

    set below 0.0
    set aim 0.0
    foreach iterm $iterms {
      set below [expr {$below + [clock_arrival [sta_pin $iterm]]}]
      set aim [expr {$aim + [pin_aim $iterm]}]
    }
    set gate_arrival [clock_arrival [sta_pin $clock_iterm]]
    set below [expr {$below / [llength $iterms] - $gate_arrival}]
    set aim [expr {$aim / [llength $iterms]}]
    set tap_delay 15.0
    if {$tap ne ""} {
      set tap_delay [expr {$gate_arrival - [clock_arrival [sta_pin [$tap findITerm A]]]}]
    }
    set wanted [expr {$register_mean - $aim - $below - $tap_delay}]

    foreach reach {25 50 100 150} {
      set ranked {}
      foreach candidate [nets_near $tree_points $x $y [expr {$reach * $dbu}]] {
        lassign $candidate net distance nearest
        if {[llength [net_loads $net]] >= $fanout_limit} {
          continue
        }
        set arrival [clock_arrival [sta_pin $nearest] none]
        if {$arrival eq "none"} {
          continue
        }
        lassign [iterm_center $nearest] tap_x tap_y
        lappend ranked [list [expr {abs($arrival - $wanted)}] $net $distance $tap_x $tap_y]
      }
      set ranked [lsort -real -index 0 $ranked]
      if {[llength $ranked] && [lindex $ranked 0 0] < 8.0} {
        break
      }
    }
    if {![llength $ranked]} {
      continue
    }

    lassign [gate_timing $iterms] stay_cost
    set options [list [list $stay_cost "" 0 0 0]]
    if {$tap eq ""} {
      set tap [odb::dbInst_create $block $tap_master macro_clock_tap_[incr tap_count]]
      set tap_net [odb::dbNet_create $block macro_clock_tap_net_$tap_count]
      $tap_net setSigType CLOCK
      [$tap findITerm Y] connect $tap_net
      $clock_iterm disconnect
      $clock_iterm connect $tap_net
    }
    foreach candidate [lrange $ranked 0 11] {
      lassign $candidate error net distance tap_x tap_y
      place_tap $tap $net $tap_x $tap_y
      estimate_parasitics -placement
      lassign [gate_timing $iterms] cost lead slew
      utl::info FLW 948 [format "Pass %d, %s: %s at %.1f um, %.1f ps off the wanted arrival, lead %.1f ps, slew %.1f ps." \
        $pass $gate_name [$net getName] [expr {double($distance) / $dbu}] $error $lead $slew]
      if {$slew <= $slew_bound} {
        lappend options [list $cost $net $distance $tap_x $tap_y]
      }
    }

    set chosen ""
    foreach option [lsort -real -index 0 $options] {
      lassign $option cost net distance tap_x tap_y
      if {$net eq ""} {
        break
      }
      place_tap $tap $net $tap_x $tap_y
      estimate_parasitics -placement
      if {[register_spread] <= $spread_bound} {
        set chosen $net
        dict set tap_places [$tap getName] [list $distance $tap_x $tap_y]
        break
      }
      utl::info FLW 948 "Pass $pass, $gate_name: [$net getName] refused for the register spread."
      incr refused
    }
    if {$chosen eq ""} {
      if {[llength $before] > 2} {
        lassign $before tap tap_net net distance tap_x tap_y
        place_tap $tap $net $tap_x $tap_y
      } else {
        $clock_iterm disconnect
        $clock_iterm connect [lindex $before 1]
        odb::dbInst_destroy $tap
        odb::dbNet_destroy $tap_net
        incr tap_count -1
      }
      estimate_parasitics -placement
    }
  }
}

set sources [dict create]
set moved 0
dict for {gate_name iterms} $gates {
  set clock [gate_clock [$block findInst $gate_name]]
  if {[llength $clock] > 2} {
    lassign $clock tap tap_net net distance
    incr moved
    dict set sources $gate_name [format "a tap buffer on %s at %.1f um" \
      [$net getName] [expr {double($distance) / $dbu}]]
  } else {
    dict set sources $gate_name "[[lindex $clock 1] getName], as built"
  }
}

# ----------------------------------------------------------------------------
# Idle buffers
# ----------------------------------------------------------------------------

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

# ----------------------------------------------------------------------------
# Late pins
# ----------------------------------------------------------------------------

# The tap buffer of a gate whose pins lead by too much is first made weaker
# or slower, which moves them by a few ps. Only where that is not enough,
# delay buffers go right behind the gate. A delay buffer at the macro pin
# itself drove the pin's long wire, and its slew reached 100 ps.
# A pin far above its aim is pulled back too, because a distant tap came out
# up to 10 ps earlier once routed than the placement estimate gave.
proc gate_late {iterms} {
  foreach iterm $iterms {
    set limit [expr {min([lindex [pin_window $iterm] 1] - $::guard, [pin_aim $iterm] + 2 * $::guard)}]
    if {[pin_lead $iterm] > $limit} {
      return 1
    }
  }
  return 0
}

estimate_parasitics -placement
set tap_masters {BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx4_ASAP7_75t_L BUFx2_ASAP7_75t_L}
set weakened 0
set delays 0
dict for {gate_name iterms} $gates {
  if {![gate_late $iterms]} {
    continue
  }
  set gate [$block findInst $gate_name]
  set tap [lindex [gate_clock $gate] 0]
  if {$tap ne ""} {
    set best {}
    foreach master $tap_masters {
      $tap swapMaster [$db findMaster $master]
      estimate_parasitics -placement
      lassign [gate_timing $iterms] cost lead slew
      if {$slew <= $slew_bound && ($best eq "" || $cost < [lindex $best 0])} {
        set best [list $cost $master]
      }
    }
    $tap swapMaster [$db findMaster [lindex $best 1]]
    estimate_parasitics -placement
    if {[lindex $best 1] ne [lindex $tap_masters 0]} {
      incr weakened
    }
  }

  for {set step 0} {$step < 4 && [gate_late $iterms]} {incr step} {
    set loads [lmap load [net_loads [[$gate findITerm GCLK] getNet]] {sta_pin $load}]
    incr delays
    insert_buffer -buffer_cell $delay_buffer -load_pins $loads \
      -buffer_name macro_clock_delay_$delays -net_name macro_clock_delay_net_$delays
    set box [$gate getBBox]
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      set inst [$iterm getInst]
      if {$inst ne $gate} {
        $inst setLocation [$box xMin] [$box yMin]
        $inst setPlacementStatus PLACED
      }
    }
    estimate_parasitics -placement
  }
}

# ----------------------------------------------------------------------------
# Leads after
# ----------------------------------------------------------------------------

set register_mean [mean_register_clock]
set leads_after [pin_leads]
set outside 0
foreach iterm [macro_clock_iterms] {
  lassign [pin_window $iterm] low high
  set lead [pin_lead $iterm]
  if {$lead < $low + $guard || $lead > $high - $guard} {
    incr outside
    utl::warn FLW 947 [format "%s/%s leads by %.1f ps, outside %s to %s ps less the guard." \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $lead $low $high]
  }
}
dict for {gate_name iterms} $gates {
  set parts [lmap iterm $iterms {format %.1f [pin_lead $iterm]}]
  lassign [gate_timing $iterms] cost lead slew
  utl::info FLW 946 [format "Macro clock lead %s ps, slew %.1f ps, behind %s, clocked from %s." \
    [join $parts " "] $slew $gate_name [dict get $sources $gate_name]]
}
utl::info FLW 943 [format "Macro clock lead before: %s. Register spread %.1f ps." \
  [lead_summary $leads_before] $spread_before]
utl::info FLW 944 [format "Macro clock lead after: %s. Register spread %.1f ps." \
  [lead_summary $leads_after] [register_spread]]
utl::info FLW 949 "Macro clock changes: [dict size $gates] gates, $moved clocks moved ($refused choices refused for the spread), $dropped buffers removed, $weakened tap buffers weakened, $delays delay buffers, $outside pins outside their guarded windows."
