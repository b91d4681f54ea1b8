# ============================================================================
# check_floorplan.tcl
# Floorplan and scan rules on a placed DEF
# ============================================================================

set failures 0

proc report {rule ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-16s %s" $rule $detail]
  } else {
    puts [format "FAIL  %-16s %s" $rule $detail]
    incr failures
  }
}

# A rule that cannot be evaluated fails and gives the reason.
proc rule {name body} {
  if {[catch {uplevel 1 $body} message]} {
    report $name 0 "cannot be checked: $message"
  }
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

proc clean_name {name} {
  return [string map {\\ ""} $name]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

if {[catch {
  foreach variable {CHECK_LEFS CHECK_DEF CHECK_CONFIG} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
      error "$variable is not set"
    }
  }
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $::env(CHECK_DEF)

  set config [dict create]
  set stream [open $::env(CHECK_CONFIG)]
  while {[gets $stream line] >= 0} {
    if {[regexp {^\s*(?:override\s+)?(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set config $name $value
    }
  }
  close $stream
} message]} {
  puts "FAIL  inputs           $message"
  exit 1
}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set macro_by_name [dict create]
foreach inst $macros {
  dict set macro_by_name [string map {/ .} [clean_name [$inst getName]]] $inst
}

proc config_value {name} {
  if {![dict exists $::config $name]} {
    error "$name is not in the settings"
  }
  return [dict get $::config $name]
}

proc box_area {box} {
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}

proc overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

rule outline {
  set die_um [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {um $value}]
  set want_die [lmap value [config_value DIE_AREA] {format %.3f $value}]
  set rows [$block getRows]
  set core_box [[lindex $rows 0] getBBox]
  set x0 [$core_box xMin]; set y0 [$core_box yMin]; set x1 [$core_box xMax]; set y1 [$core_box yMax]
  foreach row $rows {
    set box [$row getBBox]
    set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
  }
  set core_um [lmap value [list $x0 $y0 $x1 $y1] {um $value}]
  set want_core [lmap value [config_value CORE_AREA] {format %.3f $value}]
  set ratio [expr {($x1 - $x0) / double($y1 - $y0)}]
  report outline [expr {$die_um eq $want_die && $core_um eq $want_core && $ratio > 1.5 && $ratio < 1.7}] \
    "die {$die_um}, core {$core_um} (settings {$want_die}, {$want_core}), aspect [format %.2f $ratio]"
  set ::core_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
}

rule utilization {
  set cell_area 0.0
  foreach inst $cells {
    set cell_area [expr {$cell_area + [box_area [$inst getBBox]]}]
  }
  set macro_area 0.0
  foreach inst $macros {
    set macro_area [expr {$macro_area + [box_area [$inst getBBox]]}]
  }
  set percent [expr {100.0 * ($cell_area + $macro_area) / $::core_area}]
  report utilization [expr {$percent >= 50.0 && $percent <= 70.0}] \
    [format "%.1f %% of the core (cells %.0f um2, macros %.0f um2), limits 50 to 70 %%" \
       $percent [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}]]
}

# The dispatch region is the box round the dispatch unit's registers. It
# must lie at the west end of the die.
rule dispatch_room {
  set x0 ""
  foreach inst $cells {
    if {![regexp {^u_framer[./]u_dispatch[./]} [clean_name [$inst getName]]]} {
      continue
    }
    set box [$inst getBBox]
    if {$x0 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    }
    set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
  }
  if {$x0 eq ""} {
    error "no cell of u_framer.u_dispatch"
  }
  set site_area 0.0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      set width [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
      set site_area [expr {$site_area + double($width) * [$box dy]}]
    }
  }
  set used 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
      set used [expr {$used + [box_area $box]}]
    }
  }
  set free [expr {100.0 * (1.0 - $used / $site_area)}]
  set west [expr {($x0 + $x1) / 2 < [$die xMin] + [$die dx] / 3}]
  report dispatch_room [expr {$free >= 10.0 && $west}] \
    [format "%.1f %% of the sites free round the dispatch unit (%s to %s um), at least 10 %%%s" \
       $free [um $x0] [um $x1] [expr {$west ? "" : ", not at the west end"}]]
}

rule vt_share {
  set slvt 0
  set logic 0
  foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      continue
    }
    incr logic
    if {[string match *_ASAP7_75t_SL $master]} {
      incr slvt
    }
  }
  set percent [expr {$logic ? 100.0 * $slvt / $logic : 100.0}]
  report vt_share [expr {$percent <= 28.0}] [format "%.1f %% of %d cells are SLVT, at most 28 %%" $percent $logic]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

rule macro_count {
  set counts [dict create]
  foreach inst $macros {
    dict incr counts [[$inst getMaster] getName]
  }
  set lanes [expr {[dict exists $counts fakeram7_64x28] ? [dict get $counts fakeram7_64x28] : 0}]
  set want [list fakeram7_64x256 [expr {2 * $lanes}] fakeram7_64x28 $lanes fakeregfile_128x64 16]
  set ok [expr {$lanes >= 4 && $lanes <= 8 && [llength $macros] == 3 * $lanes + 16}]
  foreach {master count} $want {
    if {![dict exists $counts $master] || [dict get $counts $master] != $count} {
      set ok 0
    }
  }
  report macro_count $ok "[llength $macros] macros for $lanes lanes: $counts"
}

rule orientation {
  set bad {}
  foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      lappend bad "[clean_name [$inst getName]] [$inst getOrient]"
    }
  }
  report orientation [expr {[llength $bad] == 0}] \
    [expr {[llength $bad] ? "not R0, MY, MX or R180: [join $bad {, }]" : "all macros in R0, MY, MX or R180"}]
}

# Macro origins and pin tracks
rule macro_grid {
  set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
  set tracks [$block findTrackGrid [$tech findLayer M4]]
  set origin [lindex [$tracks getGridY] 0]
  set pitch [expr {[lindex [$tracks getGridY] 1] - $origin}]
  set off_grid {}
  set off_track 0
  foreach inst $macros {
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend off_grid [clean_name [$inst getName]]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set box [$iterm getBBox]
      set center [expr {([$box yMin] + [$box yMax]) / 2}]
      if {($center - $origin) % $pitch} {
        incr off_track
      }
    }
  }
  report macro_grid [expr {[llength $off_grid] == 0 && $off_track == 0}] \
    "[llength $off_grid] macros off the [um $grid] um grid, $off_track macro pins off the M4 tracks"
}

# Halos and overlaps
rule keepout {
  set short {}
  set keepouts {}
  foreach inst $macros {
    set halo [$inst getHalo]
    set box [$inst getBBox]
    if {$halo eq "NULL"} {
      lappend short [clean_name [$inst getName]]
      lappend keepouts [list $box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      continue
    }
    if {min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) < $dbu} {
      lappend short [clean_name [$inst getName]]
    }
    lappend keepouts [list $box [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
  }
  set intruders 0
  foreach inst $cells {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
      continue
    }
    set box [$inst getBBox]
    foreach keepout $keepouts {
      lassign $keepout body x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        incr intruders
        break
      }
    }
  }
  set overlaps 0
  for {set i 0} {$i < [llength $keepouts]} {incr i} {
    for {set j [expr {$i + 1}]} {$j < [llength $keepouts]} {incr j} {
      if {[overlap [lindex $keepouts $i 0] [lindex $keepouts $j 0]]} {
        incr overlaps
      }
    }
  }
  report keepout [expr {[llength $short] == 0 && $intruders == 0 && $overlaps == 0}] \
    "[llength $short] macros without a 1 um halo, $intruders cells in a halo, $overlaps macro overlaps"
}

proc macro {name} {
  if {![dict exists $::macro_by_name $name]} {
    error "$name is missing"
  }
  return [dict get $::macro_by_name $name]
}

# Pins of half 0 face east and those of half 1 west, across an 18 um
# channel. The north row holds lanes 0 and 1 of the 4, and the south row
# holds lanes 2 and 3, flipped.
rule lane_tiles {
  set problems {}
  set die_middle_y [expr {([$die yMin] + [$die yMax]) / 2}]
  set lanes [llength [lsearch -all -glob [dict keys $macro_by_name] "gen_lane*.u_schema.u_ram"]]
  set per_row [expr {($lanes + 1) / 2}]
  if {$lanes == 0} {
    error "no lane tiles"
  }
  for {set lane 0} {$lane < $lanes} {incr lane} {
    set half0 [macro "gen_lane\[$lane\].u_lane.u_half0.u_ram"]
    set half1 [macro "gen_lane\[$lane\].u_lane.u_half1.u_ram"]
    set schema [macro "gen_lane\[$lane\].u_lane.u_schema.u_ram"]
    set box0 [$half0 getBBox]
    set box1 [$half1 getBBox]
    set north [expr {$lane < $per_row}]
    set want0 [expr {$north ? "MY" : "R180"}]
    set want1 [expr {$north ? "R0" : "MX"}]
    if {[$half0 getOrient] ne $want0 || [$half1 getOrient] ne $want1} {
      lappend problems "lane $lane halves in [$half0 getOrient] and [$half1 getOrient]"
    }
    set channel [expr {[$box1 xMin] - [$box0 xMax]}]
    if {$channel < 17.5 * $::dbu || $channel > 19.0 * $::dbu || [$box0 yMin] != [$box1 yMin]} {
      lappend problems "lane $lane channel [um $channel] um"
    }
    if {$north != ([$box0 yMin] > $die_middle_y)} {
      lappend problems "lane $lane in the wrong row"
    }
    set box [$schema getBBox]
    set edge [expr {$north ? [$box0 yMin] - [$box yMax] : [$box yMin] - [$box0 yMax]}]
    if {$edge < 0 || $edge > $::dbu || ([$box xMax] > [$box0 xMax] && [$box xMin] < [$box1 xMin])} {
      lappend problems "lane $lane schema table not beside the tile, clear of the channel"
    }
    set mouth_y [expr {$north ? [$box0 yMin] : [$box0 yMax]}]
    set covered 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$blockage isSoft] && [$area xMin] <= [$box0 xMax] && [$area xMax] >= [$box1 xMin] &&
          [$area yMin] < $mouth_y && [$area yMax] > $mouth_y} {
        set covered 1
      }
    }
    if {!$covered} {
      lappend problems "lane $lane channel mouth without a soft blockage"
    }
  }
  report lane_tiles [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems {; }] : "$lanes tiles, 18 um channels, halves facing, schema tables clear, mouths blocked"}]
}

rule bank_groups {
  set problems {}
  set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
  for {set group 0} {$group < 8} {incr group} {
    set low [macro "gen_group\[$group\].u_group.u_bank.u_ram_lo"]
    set high [macro "gen_group\[$group\].u_group.u_bank.u_ram_hi"]
    set box_low [$low getBBox]
    set box_high [$high getBBox]
    if {[$low getOrient] ni {MY R180} || [$high getOrient] ni {R0 MX} ||
        [$box_low xMax] >= [$box_high xMin] || [$box_low yMin] != [$box_high yMin]} {
      lappend problems "group $group banks not facing across a channel"
    }
    if {[$box_low xMin] < $die_middle_x} {
      lappend problems "group $group outside the east part"
    }
  }
  report bank_groups [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join $problems {; }] : "8 groups in the east part, banks facing their channels"}]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc interface_of {name} {
  switch -glob -- $name {
    s_axis_*  { return {west M4 0} }
    tuple_*   { return {east M4 0} }
    ring_*    -
    clk_ring  -
    {scan_in\[15\]} -
    {scan_out\[15\]} { return {north M5 1} }
    clk_core  -
    core_rst_n -
    test_mode -
    scan_*    { return {south M5 1} }
    VDD       -
    VSS       { return {} }
  }
  return {unknown - 0}
}

rule pin_sides {
  set wrong {}
  set count 0
  # Pins on the north and south edges must lie clear of the macros along
  # those edges, so that their nets do not climb through a lane channel.
  set core_box [$block getCoreArea]
  set row_spans [dict create north {} south {}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] >= [$core_box yMax] - [um 2.0]} {
      dict lappend row_spans north [list [$box xMin] [$box xMax]]
    }
    if {[$box yMin] <= [$core_box yMin] + [um 2.0]} {
      dict lappend row_spans south [list [$box xMin] [$box xMax]]
    }
  }
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set want [interface_of $name]
    if {$want eq "" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign $want side layer clear
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
      lappend wrong "$name unplaced"
      continue
    }
    foreach bpin $pins {
      foreach box [$bpin getBoxes] {
        set found unknown
        if {[$box xMin] == [$die xMin]} { set found west }
        if {[$box xMax] == [$die xMax]} { set found east }
        if {[$box yMax] == [$die yMax]} { set found north }
        if {[$box yMin] == [$die yMin]} { set found south }
        set over_macro 0
        if {$clear && [dict exists $row_spans $found]} {
          foreach span [dict get $row_spans $found] {
            if {[$box xMax] > [lindex $span 0] && [$box xMin] < [lindex $span 1]} {
              set over_macro 1
            }
          }
        }
        if {$found ne $side || [[$box getTechLayer] getName] ne $layer || $over_macro} {
          lappend wrong "$name on $found [[$box getTechLayer] getName][expr {$over_macro ? " over a macro" : ""}]"
        }
      }
    }
    incr count
  }
  report pin_sides [expr {[llength $wrong] == 0 && $count > 0}] \
    [expr {[llength $wrong] ? "[llength $wrong] pins off their edge: [join [lrange $wrong 0 9] {, }]" : "$count pins on their interface's edge and layer"}]
}

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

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

proc is_buffer {name} {
  return [regexp {^(BUF|INV|HB)} $name]
}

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
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_buffer $master] || [string match CKINV* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# SI pins and scan outputs behind a net
proc scan_stops {net} {
  set stops {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend stops [list flop $inst]
      } elseif {[is_buffer $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $stops
}

set flops {}
set plain {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    lappend plain "[clean_name [$inst getName]] ($master)"
  }
}

rule scan_flops {
  report scan_flops [expr {[llength $plain] == 0 && [llength $flops] > 0}] \
    [expr {[llength $plain] ? "[llength $plain] flops or latches without scan: [join [lrange $plain 0 4] {, }]" : "[llength $flops] flops, all scan flops"}]
}

set chains [dict create]
rule chains {
  set problems {}
  set visited [dict create]
  for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      lappend problems "scan_in\[$chain\] missing"
      continue
    }
    set order {}
    set stops [scan_stops [$bterm getNet]]
    set ended ""
    while {[llength $order] <= [llength $flops]} {
      if {[llength $stops] != 1} {
        lappend problems "chain $chain forks or breaks after [llength $order] flops"
        break
      }
      lassign [lindex $stops 0] kind item
      if {$kind eq "port"} {
        set ended $item
        break
      }
      if {[dict exists $visited $item]} {
        lappend problems "chain $chain meets [clean_name [$item getName]] again"
        break
      }
      dict set visited $item $chain
      lappend order $item
      set out [[$item findITerm QN] getNet]
      set stops {}
      if {$out ne "NULL"} {
        set stops [scan_stops $out]
      }
    }
    if {$ended ne "" && $ended ne "scan_out\[$chain\]"} {
      lappend problems "chain $chain ends at $ended"
    }
    dict set chains $chain $order
  }
  set missing [expr {[llength $flops] - [dict size $visited]}]
  set lengths [lmap {chain order} $chains {llength $order}]
  report chains [expr {[llength $problems] == 0 && $missing == 0 && [dict size $chains] == 16}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 5] {; }] : "16 chains scan_in\[i\] to scan_out\[i\], $missing flops on none, lengths $lengths"}]
}

rule chain_domains {
  set ring_chains {}
  set mixed {}
  dict for {chain order} $chains {
    set roots [lsort -unique [lmap inst $order {clock_root [[$inst findITerm CLK] getNet]}]]
    if {[llength $roots] != 1} {
      lappend mixed "chain $chain: $roots"
    } elseif {$roots eq "clk_ring"} {
      lappend ring_chains $chain
    }
  }
  set core_lengths {}
  dict for {chain order} $chains {
    if {$chain ni $ring_chains} {
      lappend core_lengths [llength $order]
    }
  }
  set spread [expr {[llength $core_lengths] ? [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] : -1}]
  report chain_domains [expr {[llength $mixed] == 0 && [llength $ring_chains] == 1 && $spread >= 0 && $spread <= 1}] \
    [expr {[llength $mixed] ? "clocks mixed in [join $mixed {; }]" : "clk_ring alone in chain $ring_chains, clk_core chains within $spread flop of each other"}]
}

# A first stage takes D from an asynchronous reset port or from a flop of
# the other clock, through buffers at most.
rule chain_ends {
  set bad {}
  dict for {chain order} $chains {
    set last [lindex $order end]
    if {$last eq ""} {
      continue
    }
    set own [clock_root [[$last findITerm CLK] getNet]]
    set net [[$last findITerm D] getNet]
    set first 0
    for {set step 0} {$step < 16 && $net ne "NULL"} {incr step} {
      set port [input_port_of $net]
      if {$port ne ""} {
        set first [expr {$port in {core_rst_n ring_rst_n}}]
        break
      }
      set driver [driver_of $net]
      if {$driver eq ""} {
        break
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        set first [expr {[clock_root [[$inst findITerm CLK] getNet]] ne $own}]
        break
      }
      if {![is_buffer $master]} {
        break
      }
      set net [[$inst findITerm A] getNet]
    }
    if {$first || [regexp {(^|\.)u_[a-z0-9_]*(sync|rst)[a-z0-9_]*\.stage1($|[$_])} [clean_name [$last getName]]]} {
      lappend bad "chain $chain ends on [clean_name [$last getName]]"
    }
  }
  report chain_ends [expr {[llength $bad] == 0 && [dict size $chains] > 0}] \
    [expr {[llength $bad] ? [join $bad {; }] : "no chain ends on a synchronizer's first stage"}]
}

# Each chain starts on the flop nearest its scan_in pin and ends on the one
# nearest its scan_out pin, since both hops are timed in functional mode.
# Detailed placement moves flops after stitching, hence the 5 um allowance.
proc pin_center {name} {
  set box [[lindex [[$::block findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_distance {inst pin} {
  lassign $pin pin_x pin_y
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
}

rule scan_ports {
  set allowance [expr {5.0 * $::dbu}]
  set bad {}
  set worst 0
  dict for {chain order} $chains {
    if {[llength $order] < 2} {
      continue
    }
    foreach {end port candidates} [list \
        head "scan_in\[$chain\]" [lrange $order 0 end-1] \
        tail "scan_out\[$chain\]" [lrange $order 1 end]] {
      set pin [pin_center $port]
      set end_inst [expr {$end eq "head" ? [lindex $order 0] : [lindex $order end]}]
      set distance [pin_distance $end_inst $pin]
      set nearest $distance
      foreach inst $candidates {
        if {[regexp {(^|\.)u_[a-z0-9_]*(sync|rst)[a-z0-9_]*\.stage1($|[$_])} [clean_name [$inst getName]]]} {
          continue
        }
        set nearest [expr {min($nearest, [pin_distance $inst $pin])}]
      }
      set worst [expr {max($worst, $distance)}]
      if {$distance > $nearest + $allowance} {
        lappend bad [format "chain %d %s %.1f um from %s, nearest flop %.1f um" \
                       $chain $end [um $distance] $port [um $nearest]]
      }
    }
  }
  report scan_ports [expr {[llength $bad] == 0 && [dict size $chains] > 0}] \
    [expr {[llength $bad] ? [join [lrange $bad 0 3] {, }] : \
      [format "every chain starts and ends on the flop nearest its scan pins, at most %.1f um away" [um $worst]]}]
}

# SE pins reach scan_en through buffers and pairs of inverters only.
rule scan_enable {
  set stray 0
  set depth 0
  foreach inst $flops {
    set net [[$inst findITerm SE] getNet]
    set root ""
    set inverted 0
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
      set root [input_port_of $net]
      if {$root ne ""} {
        break
      }
      set driver [driver_of $net]
      if {$driver eq "" || ![is_buffer [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set inverted [expr {$inverted ^ [string match INV* [[[$driver getInst] getMaster] getName]]}]
      set net [[[$driver getInst] findITerm A] getNet]
    }
    set depth [expr {max($depth, $step)}]
    if {$root ne "scan_en" || $inverted} {
      incr stray
    }
  }
  set port_loads [llength [[$block findNet scan_en] getITerms]]
  report scan_enable [expr {$stray == 0 && $port_loads <= 32}] \
    "$stray SE pins not reached from scan_en through buffers, at most $depth cells deep, $port_loads loads on the port net"
}

rule chain_list {
  if {![info exists ::env(CHECK_CHAINS)] || $::env(CHECK_CHAINS) eq ""} {
    error "CHECK_CHAINS is not set"
  }
  set listed [dict create]
  set stream [open $::env(CHECK_CHAINS)]
  set chain -1
  while {[gets $stream line] >= 0} {
    if {[regexp {^chain (\d+)} $line -> chain]} {
      dict set listed $chain {}
    } elseif {[regexp {^\s+(\S+)} $line -> name]} {
      dict lappend listed $chain $name
    }
  }
  close $stream
  set differ {}
  dict for {chain order} $chains {
    set traced [lmap inst $order {clean_name [$inst getName]}]
    if {![dict exists $listed $chain] || [dict get $listed $chain] ne $traced} {
      lappend differ $chain
    }
  }
  report chain_list [expr {[llength $differ] == 0 && [dict size $listed] == [dict size $chains]}] \
    [expr {[llength $differ] ? "chains $differ differ from the DEF" : "the chain list gives the order traced in the DEF"}]
}

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

rule layers {
  set problems {}
  if {[config_value MIN_ROUTING_LAYER] ne "M2" || [config_value MAX_ROUTING_LAYER] ne "M7"} {
    lappend problems "settings route signals on [config_value MIN_ROUTING_LAYER] to [config_value MAX_ROUTING_LAYER]"
  }
  set high 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] in {M8 M9 Pad}} {
        incr high
      }
    }
  }
  if {$high} {
    lappend problems "$high signal wire shapes on M8 or above"
  }
  foreach supply {VDD VSS} {
    set net [$block findNet $supply]
    if {$net eq "NULL"} {
      lappend problems "no $supply net"
      continue
    }
    set layers {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    set layers [lsort -unique $layers]
    if {"M8" ni $layers || "M9" ni $layers} {
      lappend problems "$supply has no M8 and M9 mesh ($layers)"
    }
    set pin_layers {}
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend pin_layers [[$box getTechLayer] getName]
        }
      }
    }
    if {[lsort -unique $pin_layers] ne "M9"} {
      lappend problems "$supply pins on [lsort -unique $pin_layers]"
    }
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] in {M8 M9 Pad}} {
          lappend problems "signal pin [$bterm getName] on [[$box getTechLayer] getName]"
        }
      }
    }
  }
  report layers [expr {[llength $problems] == 0}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 5] {; }] : "signals on M2 to M7, M8 and M9 hold the supplies, whose pins are on M9"}]
}

# The platform gives M8 and M9 no resistance, which check_power_grid
# refuses, so the extraction rules' values are set first.
rule grid {
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
  set broken {}
  foreach supply {VDD VSS} {
    if {[catch {check_power_grid -net $supply} message] || !$message} {
      lappend broken $supply
    }
  }
  report grid [expr {[llength $broken] == 0}] \
    [expr {[llength $broken] ? "not joined: $broken" : "VDD and VSS joined from every cell and macro to the M9 pins"}]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "$failures rules failed"
  exit 1
}
puts "all rules passed"
exit 0
