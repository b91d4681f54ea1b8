# ============================================================================
# eco_patch.tcl
# Functional patch applied to the routed database
# ============================================================================

source [file join [file dirname [info script]] eco_load.tcl]

set added {}
set touched {}
set registers {}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

# Brackets are escaped as in the names of the released cells.
proc eco_cell {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error ECO 10 "No master $master_name for $name."
  }
  lappend ::added [odb::dbInst_create $::block $master [string map {[ \\[ ] \\]} $name]]
}

proc eco_register {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error ECO 16 "No register $name."
  }
  lappend ::registers $inst
}

proc eco_connect {name pin net_name} {
  set inst [$::block findInst $name]
  set net [$::block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    utl::error ECO 11 "No instance $name or net $net_name."
  }
  [$inst findITerm $pin] connect $net
  lappend ::touched $net_name
}

proc eco_reconnect {name pin net_name} {
  set inst [$::block findInst $name]
  set net [$::block findNet $net_name]
  if {$inst eq "NULL" || $net eq "NULL"} {
    utl::error ECO 12 "No instance $name or net $net_name."
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend ::touched [[$iterm getNet] getName]
  }
  lappend ::touched $net_name
  $iterm disconnect
  $iterm connect $net
}

proc eco_remove {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    utl::error ECO 13 "No instance $name to remove."
  }
  set nets [instance_nets $inst]
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
    } else {
      lappend ::touched [$net getName]
    }
  }
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

source $::env(ECO_EDITS)
global_connect

# ----------------------------------------------------------------------------
# First places
# ----------------------------------------------------------------------------

# Each new cell starts at the mean place of the cells it connects to,
# which for chains of new cells takes a few passes.
set unplaced $added
for {set pass 0} {$pass < 8 && [llength $unplaced] > 0} {incr pass} {
  set left {}
  foreach inst $unplaced {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach net [instance_nets $inst] {
      foreach iterm [$net getITerms] {
        set other [$iterm getInst]
        if {$other ne $inst && [$other isPlaced]} {
          lassign [$other getLocation] x y
          incr sum_x $x
          incr sum_y $y
          incr count
        }
      }
    }
    if {$count == 0} {
      lappend left $inst
      continue
    }
    $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $inst setPlacementStatus PLACED
  }
  set unplaced $left
}
if {[llength $unplaced] > 0} {
  utl::error ECO 14 "[llength $unplaced] new cells connect to no placed cell."
}

# ----------------------------------------------------------------------------
# New registers
# ----------------------------------------------------------------------------

proc is_register {master_name} {
  return [regexp {^(SDF|DFF|DHL|DLL|ICG)} $master_name]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc distance {inst x y} {
  lassign [$inst getLocation] ix iy
  return [expr {abs($ix - $x) + abs($iy - $y)}]
}

# An ungated leaf of the clk_core tree: a net that a clock buffer drives,
# with buffers only between it and the port.
proc clock_leaf {net} {
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    return 0
  }
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "clk_core"} {
        return 1
      }
    }
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Clock gates whose enable the register reaches through logic
proc gates_fed {inst} {
  set gates {}
  set seen [dict create]
  set front [list [[$inst findITerm QN] getNet]]
  for {set depth 0} {$depth < 16 && [llength $front] > 0 && [dict size $seen] < 20000} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if {[$iterm isOutputSignal] || [dict exists $seen [$load getName]]} {
          continue
        }
        dict set seen [$load getName] 1
        set master_name [[$load getMaster] getName]
        if {[string match ICG* $master_name] && [[$iterm getMTerm] getName] eq "ENA"} {
          lappend gates $load
        } elseif {![is_register $master_name] && ![[$load getMaster] isBlock]} {
          foreach out [$load getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  return $gates
}

# With ECO_CLOCK_LEAF gates, the leaf that clocks most of the gates the
# register feeds, which gives the paths into their enables the gates' early
# clock. Otherwise, and where no gate leaf is found, the nearest leaf of a
# dispatch register, which keeps the register skew of the tree.
proc leaf_net_for {inst} {
  lassign [$inst getLocation] x y
  set counts [dict create]
  set gates [expr {$::env(ECO_CLOCK_LEAF) eq "gates" ? [gates_fed $inst] : {}}]
  foreach gate $gates {
    set net [[$gate findITerm CLK] getNet]
    if {$net ne "NULL" && [clock_leaf $net]} {
      dict incr counts [$net getName]
    }
  }
  set best ""
  dict for {name count} $counts {
    set net [$::block findNet $name]
    set far [distance [[net_driver $net] getInst] $x $y]
    if {$best eq "" || $count > $best_count || ($count == $best_count && $far < $best_far)} {
      lassign [list $net $count $far] best best_count best_far
    }
  }
  if {$best ne ""} {
    return [list $best "gates"]
  }
  foreach other [$::block getInsts] {
    if {![string match u_framer.u_dispatch.* [clean_name [$other getName]]] ||
        ![string match SDF* [[$other getMaster] getName]]} {
      continue
    }
    set net [[$other findITerm CLK] getNet]
    if {$net eq "NULL" || ![clock_leaf $net]} {
      continue
    }
    set far [distance [[net_driver $net] getInst] $x $y]
    if {$best eq "" || $far < $best_far} {
      lassign [list $net $far] best best_far
    }
  }
  if {$best eq ""} {
    utl::error ECO 17 "No clock leaf for [$inst getName]."
  }
  return [list $best "nearest"]
}

foreach inst $registers {
  lassign [leaf_net_for $inst] net reason
  [$inst findITerm CLK] connect $net
  lappend touched [$net getName]
  utl::info ECO 18 "Clock: [$inst getName] on leaf [$net getName]\
    ([[[net_driver $net] getInst] getName], $reason)."
}

# ----------------------------------------------------------------------------
# Scan chain of the new registers
# ----------------------------------------------------------------------------

# The new registers go into the clk_core chain whose framer flop lies
# nearest to them, just ahead of that flop, in order of distance from the
# link's driver. The link's driver must be a framer flop too, so that no
# scan connection outside the framer changes. Every SDFH stage inverts, and the chain list gives each stage, so
# the shift bench follows the longer chain without other changes.
set chain_file [file join $::env(WORK_HOME) scan_chains.txt]
set stream [open $chain_file]
set chain_lines [split [string trimright [read $stream] "\n"] "\n"]
close $stream

set chain_of [dict create]
set chain_clock ""
foreach line $chain_lines {
  if {[regexp {^chain (\d+) (\S+) } $line -> chain chain_clock]} {
    continue
  }
  if {[regexp {^\s+(\S+) \S+$} $line -> name] && $chain_clock eq "clk_core"} {
    dict set chain_of $name $chain
  }
}

if {[llength $registers] > 0} {
  set sum_x 0
  set sum_y 0
  foreach inst $registers {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set mid_x [expr {$sum_x / [llength $registers]}]
  set mid_y [expr {$sum_y / [llength $registers]}]

  set link ""
  foreach inst [$block getInsts] {
    set name [clean_name [$inst getName]]
    if {![dict exists $chain_of $name] || [lsearch -exact $registers $inst] >= 0 ||
        ![string match {u_framer.*} $name]} {
      continue
    }
    set link_net [[$inst findITerm SI] getNet]
    if {$link_net eq "NULL" || [net_driver $link_net] eq "" ||
        ![string match {u_framer.*} [clean_name [[[net_driver $link_net] getInst] getName]]]} {
      continue
    }
    set far [distance $inst $mid_x $mid_y]
    if {$link eq "" || $far < $link_far} {
      lassign [list $inst $far] link link_far
    }
  }
  if {$link eq ""} {
    utl::error ECO 19 "No clk_core scan link near the new registers."
  }

  set link_net [[$link findITerm SI] getNet]
  set enable_net [[$link findITerm SE] getNet]
  set link_driver [net_driver $link_net]
  lassign [[$link_driver getInst] getLocation] x y
  set order {}
  set left $registers
  while {[llength $left] > 0} {
    set nearest [lindex [lsort -integer -index 1 [lmap inst $left {list $inst [distance $inst $x $y]}]] 0 0]
    lappend order $nearest
    set left [lsearch -all -inline -not -exact $left $nearest]
    lassign [$nearest getLocation] x y
  }

  set previous $link_net
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $enable_net
    set previous [[$inst findITerm QN] getNet]
  }
  [$link findITerm SI] disconnect
  [$link findITerm SI] connect $previous
  lappend touched [$link_net getName] [$enable_net getName] [$previous getName]

  set link_name [clean_name [$link getName]]
  set chain [dict get $chain_of $link_name]
  set stream [open $chain_file w]
  foreach line $chain_lines {
    if {[regexp "^chain $chain (\\S+ \\S+ \\S+) (\\d+)\$" $line -> ports count]} {
      set line "chain $chain $ports [expr {$count + [llength $order]}]"
    } elseif {[regexp {^\s+(\S+) \S+$} $line -> name] && $name eq $link_name} {
      foreach inst $order {
        puts $stream "  [clean_name [$inst getName]] [[$inst getMaster] getName]"
      }
    }
    puts $stream $line
  }
  close $stream
  utl::info ECO 20 "Scan: [llength $order] registers into chain $chain ahead of $link_name,\
    after [[$link_driver getInst] getName]/[[$link_driver getMTerm] getName], enable [$enable_net getName]."
}
set stream [open $::env(RESULTS_DIR)/eco_1_patch_registers.txt w]
foreach inst $registers {
  puts $stream [$inst getName]
}
close $stream

# New cells that start in the dispatch region join its group, so that
# legalization keeps them there.
set region [$block findRegion dispatch_region]
set group [$block findGroup dispatch_group]
if {$region eq "NULL" || $group eq "NULL"} {
  utl::error ECO 15 "No dispatch region or group in the database."
}
set box [lindex [$region getBoundaries] 0]
set grouped 0
foreach inst $added {
  lassign [$inst getLocation] x y
  if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
    $group addInst $inst
    incr grouped
  }
}

set touched [lsort -unique [lmap name $touched {expr {[$block findNet $name] eq "NULL" ? [continue] : $name}}]]
note_nets $touched
utl::info ECO 2 "Patch: [llength $added] cells added, $grouped of them in the dispatch region,\
  [llength $touched] nets changed."

orfs_write_db $::env(RESULTS_DIR)/eco_1_patch.odb
