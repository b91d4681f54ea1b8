# ============================================================================
# clock_tree.tcl
# Clock latency, skew, gate offset and macro lead at SS
# ============================================================================

proc give_up {message} {
  puts "input: $message"
  puts "CLOCK_TREE FAIL"
  exit 1
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach variable {CLOCK_LEFS CLOCK_LIBS CLOCK_DEF CLOCK_SDC CLOCK_RC CLOCK_MAX_SKEW
                  CLOCK_MAX_INSERTION CLOCK_MAX_GATE_OFFSET CLOCK_MACRO_WINDOWS CLOCK_CHECKED} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    give_up "$variable is not set"
  }
}
foreach variable {CLOCK_MAX_SKEW CLOCK_MAX_INSERTION CLOCK_MAX_GATE_OFFSET} {
  if {![string is double -strict $::env($variable)]} {
    give_up "$variable is not a number: $::env($variable)"
  }
}

# Lead window by macro type, as triples of type, low and high in ps
set windows [dict create]
if {[llength $::env(CLOCK_MACRO_WINDOWS)] % 3} {
  give_up "CLOCK_MACRO_WINDOWS is not a list of type, low and high: $::env(CLOCK_MACRO_WINDOWS)"
}
foreach {type low high} $::env(CLOCK_MACRO_WINDOWS) {
  if {![string is double -strict $low] || ![string is double -strict $high] || $low > $high} {
    give_up "CLOCK_MACRO_WINDOWS has no window for $type: $low $high"
  }
  dict set windows $type [list $low $high]
}
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
foreach file [concat $::env(CLOCK_LEFS) $::env(CLOCK_LIBS) $::env(CLOCK_DEF) $::env(CLOCK_SDC) \
                $::env(CLOCK_RC) $spef] {
  if {![file readable $file]} {
    give_up "cannot read $file"
  }
}

# The standard cell libraries come first, so that the time unit is ps.
if {[catch {
  foreach lef $::env(CLOCK_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(CLOCK_LIBS) {
    read_liberty $lib
  }
  read_def $::env(CLOCK_DEF)
  read_sdc $::env(CLOCK_SDC)
} message]} {
  give_up $message
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Clocks are made propagated before the estimate, because the estimate skips
# the nets of ideal clocks and the tree would then be timed without wires.
set_propagated_clock [all_clocks]
if {[catch {
  if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted ([file tail $spef])"
  } else {
    source $::env(CLOCK_RC)
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
} message]} {
  give_up $message
}

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set macro_cells {}
set gate_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "BLOCK"} {
    lappend macro_cells [$inst getName]
  } elseif {[string match ICG* [$master getName]]} {
    lappend gate_cells [$inst getName]
  }
}
if {![llength $macro_cells]} {
  give_up "the layout has no macros"
}

# Every pin that the macro's library marks as a clock, also a clock with
# no register timing of its own (the bank's wclk)
set sinks {}
foreach name $macro_cells {
  set cell [get_cells $name]
  foreach port [get_lib_pins [get_property $cell ref_name]/*] {
    if {[get_property $port is_clock] && [get_property $port direction] eq "input"} {
      lappend sinks [list macros [get_pins $name/[get_name $port]] rise]
    }
  }
  set type [get_property $cell ref_name]
  if {![dict exists $windows $type]} {
    give_up "no lead window for $type ($name)"
  }
}
foreach name $gate_cells {
  lappend sinks [list gates [get_pins $name/CLK] rise]
}

# Registers apart from the macros, at their active edge
set macro_set [dict create]
foreach name $macro_cells {
  dict set macro_set [get_full_name [get_cells $name]] 1
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[dict exists $macro_set [get_full_name $cell]]} {
    continue
  }
  set edge [expr {[regexp {^S?DFFL} [get_property $cell ref_name]] ? "fall" : "rise"}]
  lappend sinks [list registers $pin $edge]
}

# Latency midway between the early and late arrival, so the SDC's derates
# cancel, counted from the clock edge.
set latencies [dict create]
set pin_latency [dict create]
set macro_pins [dict create]
set unclocked {}
foreach sink $sinks {
  lassign $sink group pin edge
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend unclocked "[get_full_name $pin] ([llength $clocks] clocks)"
    continue
  }
  set clock [get_name $clocks]
  set early [get_property $pin arrival_min_$edge]
  set late  [get_property $pin arrival_max_$edge]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    give_up "no arrival at [get_full_name $pin]: '$early' '$late'"
  }
  set origin [expr {$edge eq "rise" ? 0.0 : [get_property $clocks period] / 2.0}]
  set latency [expr {($early + $late) / 2.0 - $origin}]
  dict lappend latencies $clock,$group $latency
  dict lappend latencies $clock,late [expr {$late - $origin}]
  dict set pin_latency [get_full_name $pin] $latency
  if {$group eq "macros"} {
    set cell [get_cells -of_objects $pin]
    dict lappend macro_pins $clock [list [get_property $cell ref_name] [get_full_name $pin] $latency]
  }
}

# ----------------------------------------------------------------------------
# Clock gate offsets
# ----------------------------------------------------------------------------

# A gate's offset is the mean latency of the registers that it clocks,
# through buffers and inverters, less the latency of its own clock pin. A
# gate that also clocks another gate sits where the deeper branch needs it,
# so its offset is reported and not judged.
set gate_offsets {}
set parent_offsets {}
foreach name $gate_cells {
  set gate_pin [get_full_name [get_pins $name/CLK]]
  if {![dict exists $pin_latency $gate_pin]} {
    continue
  }
  set registers {}
  set parent 0
  set nets [list [[[$block findInst $name] findITerm GCLK] getNet]]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    set net [lindex $nets $index]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin_name [get_full_name [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        set parent 1
      } elseif {[dict exists $pin_latency $pin_name]} {
        lappend registers [dict get $pin_latency $pin_name]
      }
    }
  }
  if {![llength $registers]} {
    continue
  }
  set offset [expr {[mean $registers] - [dict get $pin_latency $gate_pin]}]
  if {$parent} {
    lappend parent_offsets [list $name $offset [llength $registers]]
  } else {
    lappend gate_offsets [list $name $offset [llength $registers]]
  }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set failures 0
proc judge {name value limit ok} {
  global failures
  if {!$ok} {
    incr failures
  }
  puts [format "%-44s %10s   %-18s %s" $name $value $limit [expr {$ok ? "PASS" : "FAIL"}]]
}

puts "Clock tree of $::env(CLOCK_DEF)"
puts "Parasitics: $parasitics. Latency in ps at SS, midway between early and"
puts "late arrival, from the clock edge at the port to the sink's clock pin."
puts ""
puts [format "%-10s %-12s %7s %9s %9s %9s %9s" Clock Sinks Pins Min Mean Max Spread]
puts [string repeat - 80]
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach clock $clocks {
  foreach group {registers gates macros} {
    if {![dict exists $latencies $clock,$group]} {
      continue
    }
    set values [dict get $latencies $clock,$group]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts [format "%-10s %-12s %7d %9.1f %9.1f %9.1f %9.1f" $clock $group [llength $values] \
            $low [mean $values] $high [expr {$high - $low}]]
  }
}
puts [string repeat - 80]
puts ""

set max_skew   $::env(CLOCK_MAX_SKEW)
set max_depth  $::env(CLOCK_MAX_INSERTION)
set max_offset $::env(CLOCK_MAX_GATE_OFFSET)
puts [format "%-44s %10s   %-18s %s" Figure Value Limit Result]
puts [string repeat - 80]
if {[llength $unclocked]} {
  judge "sinks without exactly one clock" [llength $unclocked] "none" 0
  foreach item [lrange $unclocked 0 9] {
    puts "  $item"
  }
}
foreach clock $::env(CLOCK_CHECKED) {
  if {![dict exists $latencies $clock,registers] || ![dict exists $latencies $clock,macros]} {
    judge "$clock registers and macros" none "some of each" 0
    continue
  }
  set registers [dict get $latencies $clock,registers]
  set tree [concat $registers [expr {[dict exists $latencies $clock,gates] ? [dict get $latencies $clock,gates] : {}}]]
  set macros [dict get $latencies $clock,macros]
  set all [concat $tree $macros]

  # Skew is taken over the register clock pins, as the plan defines it. A
  # clock gate's pin lies one gate delay upstream of its registers by design.
  set skew [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]
  judge "$clock skew, registers" [format %.1f $skew] "<= $max_skew" [expr {$skew <= $max_skew}]
  set tree_spread [expr {[tcl::mathfunc::max {*}$tree] - [tcl::mathfunc::min {*}$tree]}]
  puts [format "%-44s %10.1f   %-18s %s" "$clock spread, registers and gates" $tree_spread "" "not judged"]
  set depth [tcl::mathfunc::max {*}$all]
  judge "$clock insertion, largest" [format %.1f $depth] "<= $max_depth" [expr {$depth <= $max_depth}]

  if {$clock eq "clk_core"} {
    if {![llength $gate_offsets]} {
      judge "$clock gate offset" none "some gates" 0
    } else {
      set ranked [lsort -real -decreasing -index 1 $gate_offsets]
      set largest [lindex $ranked 0 1]
      judge "$clock gate offset, largest" [format %.1f $largest] "<= $max_offset" \
        [expr {$largest <= $max_offset}]
      foreach item $ranked {
        lassign $item name offset count
        if {$offset <= $max_offset} {
          break
        }
        puts [format "  %-52s %7.1f   %d registers" $name $offset $count]
      }
      puts [format "%-44s %10.1f   %-18s %s" "$clock gate offset, mean" \
              [mean [lmap item $gate_offsets {lindex $item 1}]] "" "not judged"]
    }
    if {[llength $parent_offsets]} {
      set largest [lindex [lsort -real -decreasing -index 1 $parent_offsets] 0]
      puts [format "%-44s %10.1f   %-18s %s" "$clock gate offset, gates over gates" \
              [lindex $largest 1] "" "not judged"]
    }
  }

  set register_mean [mean $registers]
  set leads [lmap value $macros {expr {$register_mean - $value}}]
  puts [format "%-44s %10.1f   %-18s %s" "$clock macro lead, mean" [mean $leads] "" "not judged"]
  set by_type [dict create]
  foreach item [dict get $macro_pins $clock] {
    lassign $item type name latency
    dict lappend by_type $type [list $name [expr {$register_mean - $latency}]]
  }
  set outside {}
  foreach type [lsort [dict keys $by_type]] {
    lassign [dict get $windows $type] low high
    set values [lmap item [dict get $by_type $type] {lindex $item 1}]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    judge "$clock lead $type, smallest" [format %.1f $earliest] "$low to $high" \
      [expr {$earliest >= $low}]
    judge "$clock lead $type, largest" [format %.1f $latest] "$low to $high" \
      [expr {$latest <= $high}]
    foreach item [lsort -index 0 [dict get $by_type $type]] {
      lassign $item name lead
      if {$lead < $low || $lead > $high} {
        lappend outside [format "  %-52s %7.1f   %s to %s" $name $lead $low $high]
      }
    }
  }
  foreach line $outside {
    puts $line
  }
  set spread [expr {[tcl::mathfunc::max {*}$macros] - [tcl::mathfunc::min {*}$macros]}]
  puts [format "%-44s %10.1f   %-18s %s" "$clock macro spread" $spread "" "not judged"]
  set late [tcl::mathfunc::max {*}[dict get $latencies $clock,late]]
  puts [format "%-44s %10.1f   %-18s %s" "$clock late arrival, largest" $late "" "not judged"]
}
puts [string repeat - 80]

if {$failures} {
  puts "CLOCK_TREE FAIL"
  exit 1
}
puts "CLOCK_TREE PASS"
