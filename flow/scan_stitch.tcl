# ============================================================================
# scan_stitch.tcl
# Scan chains and scan enable tree by location
# ============================================================================

# Hooks are sourced inside a procedure, so what the procedures here share
# is declared global.
global block stripe_um enable_fanout middle_x first_stage

set block [ord::get_db_block]
set db    [ord::get_db]

set chain_count  16
set ring_chain   15
set async_inputs {core_rst_n ring_rst_n}
set sync_name    {(^|\.)u_[a-z0-9_]*(sync|rst)[a-z0-9_]*\.stage1($|[$_])}
set stripe_um    8.0
set enable_fanout 24
set chain_file   [file join $::env(WORK_HOME) scan_chains_placed.txt]

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set tree_master   [$db findMaster BUFx4f_ASAP7_75t_L]

proc clean_name {name} {
  return [string map {\\ ""} $name]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_port_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

proc is_buffer {master_name} {
  return [regexp {^(BUF|INV|HB|CKINV)} $master_name]
}

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------

# Clock port behind a clock pin
proc clock_root {net} {
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set port [input_port_of $net]
    if {$port ne ""} {
      return $port
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root ni {clk_core clk_ring}} {
    utl::error FLW 920 "Scan flop [$inst getName] has no clock from clk_core or clk_ring."
  }
  dict set domain $inst $root
  lappend flops $inst
}

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------

# A first stage takes its D from an asynchronous reset input or from a flop
# of the other clock, through buffers at most. Its name is checked as well,
# because the synchronous reset of pbs_sync_bit puts a gate before that D.
proc data_source {net} {
  for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
    set port [input_port_of $net]
    if {$port ne ""} {
      return [list port $port]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    if {![is_buffer [[$inst getMaster] getName]]} {
      return [list inst $inst]
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

set first_stage [dict create]
foreach inst $flops {
  set source [data_source [[$inst findITerm D] getNet]]
  set first 0
  if {[lindex $source 0] eq "port" && [lindex $source 1] in $async_inputs} {
    set first 1
  }
  if {[lindex $source 0] eq "inst" && [dict exists $domain [lindex $source 1]] &&
      [dict get $domain [lindex $source 1]] ne [dict get $domain $inst]} {
    set first 1
  }
  if {[regexp $sync_name [clean_name [$inst getName]]]} {
    set first 1
  }
  if {$first} {
    dict set first_stage $inst 1
  }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc split_sizes {total parts} {
  set sizes {}
  for {set part 0} {$part < $parts} {incr part} {
    lappend sizes [expr {$total / $parts + ($part < $total % $parts ? 1 : 0)}]
  }
  return $sizes
}

# Vertical stripes, an even number of them, walked up and down in turn, so
# both ends of a region's walk sit at its bottom, on the side nearer the
# middle of the die.
proc serpentine {items} {
  if {[llength $items] == 0} {
    return {}
  }
  set xs [lmap item $items {lindex $item 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set width [expr {max(1, $x1 - $x0)}]
  set stripes [expr {2 * max(1, round($width / (2.0 * $::stripe_um * [$::block getDbUnitsPerMicron])))}]
  set eastward [expr {($x0 + $x1) / 2 < $::middle_x}]
  set keyed {}
  foreach item $items {
    lassign $item inst x y
    set stripe [expr {min($stripes - 1, int(($x - $x0) * $stripes / double($width)))}]
    if {!$eastward} {
      set stripe [expr {$stripes - 1 - $stripe}]
    }
    set key [expr {$stripe % 2 ? -$y : $y}]
    lappend keyed [list $stripe $key $inst]
  }
  set ordered [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap item $ordered {lindex $item 2}]
}

set die [$block getDieArea]
set middle_x [expr {([$die xMin] + [$die xMax]) / 2}]

set core_items {}
set ring_items {}
foreach inst $flops {
  set item [concat [list $inst] [location $inst]]
  if {[dict get $domain $inst] eq "clk_ring"} {
    lappend ring_items $item
  } else {
    lappend core_items $item
  }
}

# Only the path from the last flop to scan_out is timed in functional mode,
# so each chain ends on the free flop nearest its scan_out pin, which is
# never a synchronizer's first stage. The hop into it is shift-only.
set tails [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set box [[lindex [[$block findBTerm "scan_out\[$chain\]"] getBPins] 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set pool [expr {$chain == $ring_chain ? "ring_items" : "core_items"}]
  set best ""
  set best_distance ""
  foreach item [set $pool] {
    lassign $item inst x y
    if {[dict exists $first_stage $inst] || [dict exists $tails tail,$inst]} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 921 "Chain $chain has no flop that may end it."
  }
  dict set tails $chain $best
  dict set tails tail,$best 1
}
foreach pool {core_items ring_items} {
  set kept {}
  foreach item [set $pool] {
    if {![dict exists $tails tail,[lindex $item 0]]} {
      lappend kept $item
    }
  }
  set $pool $kept
}

# Each chain starts on the free flop of its region nearest its scan_in pin,
# because the path from scan_in to that flop is timed in functional mode.
proc pin_center {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc head_first {chain items} {
  lassign [pin_center "scan_in\[$chain\]"] pin_x pin_y
  set best ""
  set best_distance ""
  foreach item $items {
    lassign $item inst x y
    if {[dict exists $::first_stage $inst]} {
      continue
    }
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $item
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 929 "Chain $chain has no flop that may start it."
  }
  set rest [lsearch -all -inline -not -exact $items $best]
  return [concat [list [lindex $best 0]] [serpentine $rest]]
}

# Core chains in five columns of three regions
set core_chains [expr {$chain_count - 1}]
set columns 5
set rows [expr {$core_chains / $columns}]
set sizes [split_sizes [llength $core_items] $core_chains]
set by_x [lsort -integer -index 1 $core_items]
set chains [dict create]
set start 0
set chain 0
for {set column 0} {$column < $columns} {incr column} {
  set column_sizes [lrange $sizes [expr {$column * $rows}] [expr {$column * $rows + $rows - 1}]]
  set column_count [tcl::mathop::+ {*}$column_sizes]
  set column_items [lsort -integer -index 2 [lrange $by_x $start [expr {$start + $column_count - 1}]]]
  incr start $column_count
  set row_start 0
  foreach size $column_sizes {
    set region [lrange $column_items $row_start [expr {$row_start + $size - 1}]]
    incr row_start $size
    if {$chain == $ring_chain} {
      incr chain
    }
    dict set chains $chain [concat [head_first $chain $region] [list [dict get $tails $chain]]]
    incr chain
  }
}
dict set chains $ring_chain [concat [head_first $ring_chain $ring_items] \
                                   [list [dict get $tails $ring_chain]]]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc output_net {inst index} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_chain_net_$index"]
    $iterm connect $net
  }
  return $net
}

# The netlist ties each scan output. Remove the tie and the buffers behind
# it that drive nothing else before the chain takes the port.
proc free_port_net {net} {
  set port_net $net
  while {[set driver [driver_of $net]] ne ""} {
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {![is_buffer $master_name] && ![string match TIE* $master_name]} {
      utl::error FLW 927 "[$port_net getName] is driven by logic ([$inst getName])."
    }
    set input_net "NULL"
    if {[is_buffer $master_name]} {
      set input_net [[$inst findITerm A] getNet]
    }
    odb::dbInst_destroy $inst
    if {$net ne $port_net && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    }
    if {$input_net eq "NULL" || [llength [$input_net getBTerms]] > 0 ||
        [llength [$input_net getITerms]] != 1} {
      break
    }
    set net $input_net
  }
}

set stitched 0
dict for {chain order} $chains {
  if {[llength $order] == 0} {
    utl::error FLW 922 "Chain $chain has no flops."
  }
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set out_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL"} {
    utl::error FLW 923 "Chain $chain has no scan_in or scan_out net."
  }

  # The port gets a buffer of its own, as every other input does, so that
  # the chain's first flop never hangs on the port net alone.
  set in_buffer [odb::dbInst_create $block $buffer_master "scan_in_buffer_$chain"]
  set head_net [odb::dbNet_create $block "scan_in_buffered_$chain"]
  [$in_buffer findITerm A] connect $in_net
  [$in_buffer findITerm Y] connect $head_net
  $in_buffer setLocation {*}[[lindex $order 0] getLocation]
  $in_buffer setPlacementStatus PLACED

  set previous $head_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst $stitched]
    incr stitched
  }

  free_port_net $out_net
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  $buffer setLocation {*}[[lindex $order end] getLocation]
  $buffer setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Sinks are split at the median of their longer side until a group is
# small enough for one buffer, a level at a time up to the port.
proc split_group {sinks} {
  if {[llength $sinks] <= $::enable_fanout} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]]] \
                 [split_group [lrange $sorted $half end]]]
}

# The tree replaces whatever buffers and inverter pairs the placer's repair
# put on scan_en. Loads other than SE pins move to the port net itself.
set enable_net [$block findNet scan_en]
set sinks {}
set others {}
set old_buffers {}
set nets [list [list $enable_net 0]]
while {[llength $nets] > 0} {
  lassign [lindex $nets 0] net inverted
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match SDF* $master_name] && [[$iterm getMTerm] getName] eq "SE"} {
      lappend sinks [concat [list $iterm] [location $inst]]
    } elseif {[is_buffer $master_name]} {
      lappend old_buffers $inst
      lappend nets [list [[$inst findITerm Y] getNet] \
                      [expr {$inverted ^ [regexp {^(INV|CKINV)} $master_name]}]]
    } elseif {$inverted} {
      utl::error FLW 928 "[$inst getName] ($master_name) reads scan_en inverted."
    } else {
      lappend others $iterm
    }
  }
}
foreach iterm $others {
  $iterm disconnect
  $iterm connect $enable_net
}
foreach inst $old_buffers {
  set net [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$net ne "NULL" && $net ne $enable_net} {
    odb::dbNet_destroy $net
  }
}
set enable_sinks [llength $sinks]
if {$enable_sinks != [llength $flops]} {
  utl::error FLW 926 "scan_en reaches $enable_sinks of [llength $flops] SE pins."
}

set level 0
set tree_buffers 0
while {[llength $sinks] > $enable_fanout} {
  set next {}
  set index 0
  foreach group [split_group $sinks] {
    set net [odb::dbNet_create $block "scan_en_tree_${level}_$index"]
    set buffer [odb::dbInst_create $block $tree_master "scan_en_buffer_${level}_$index"]
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink iterm x y
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $enable_net
    set x [expr {$sum_x / [llength $group] - [[$buffer getMaster] getWidth] / 2}]
    set y [expr {$sum_y / [llength $group]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
    incr tree_buffers
  }
  set sinks $next
  incr level
}
foreach sink $sinks {
  set iterm [lindex $sink 0]
  if {[$iterm getNet] ne $enable_net} {
    $iterm disconnect
    $iterm connect $enable_net
  }
}

global_connect

# ----------------------------------------------------------------------------
# Chain list
# ----------------------------------------------------------------------------

# Every SDFH and SDFL stage inverts (QN), so a chain of n flops inverts n
# times between scan_in and scan_out.
file mkdir [file dirname $chain_file]
set stream [open $chain_file w]
puts $stream "# chain clock scan_in scan_out flops, then one flop a line from scan_in"
dict for {chain order} [lsort -integer -stride 2 -index 0 $chains] {
  set clock [dict get $domain [lindex $order 0]]
  puts $stream "chain $chain $clock scan_in\[$chain\] scan_out\[$chain\] [llength $order]"
  foreach inst $order {
    puts $stream "  [clean_name [$inst getName]] [[$inst getMaster] getName]"
  }
}
close $stream

set lengths [lmap {chain order} [lsort -integer -stride 2 -index 0 $chains] {llength $order}]
utl::info FLW 924 "Scan chains: $stitched flops in $chain_count chains ($lengths),\
  [dict size $first_stage] synchronizer first stages, none at a chain end."
utl::info FLW 925 "Scan enable: $enable_sinks pins behind $tree_buffers buffers in $level levels,\
  [llength $old_buffers] buffers of the placer removed."
