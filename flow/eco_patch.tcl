# ============================================================================
# eco_patch.tcl
# Functional patch applied to the routed database
# ============================================================================

source [file join [file dirname [info script]] eco_load.tcl]

set added {}
set touched {}

proc eco_net {name} {
  odb::dbNet_create $::block $name
}

proc eco_cell {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error ECO 10 "No master $master_name for $name."
  }
  lappend ::added [odb::dbInst_create $::block $master $name]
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
