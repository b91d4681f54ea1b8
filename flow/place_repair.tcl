# ============================================================================
# place_repair.tcl
# Setup repair before detailed placement
# ============================================================================

# This stage of the flow sets no dont-use list of its own, and without it
# the repair picks the barred weak sizes.
set_dont_use $::env(DONT_USE_CELLS)

# The density limits of the floorplan are meant for global placement. They
# are removed here, because legalization fails on the fixed tap and end
# cells that lie under them.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

# The group channel fences are removed once global placement has put the
# bank pin-side cells into the channels. Cells made later join no group,
# so with the fences in place the clock tree buffers of those flops and
# the tie cells that repair rebuilt stayed outside the channel (run R30).
foreach region [$block getRegions] {
  if {[string match group*_pins_region [$region getName]]} {
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
  }
}

# Tie cells on macro pins go beside their pin, on the macro's pin side.
# Legalization finds them a site there.
set halo [expr {[$block getDbUnitsPerMicron]}]
set moved 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set loads [lsearch -all -inline -not -exact [[$iterm getNet] getITerms] $iterm]
    if {[llength $loads] != 1} {
      continue
    }
    set pin [lindex $loads 0]
    set macro [$pin getInst]
    if {[[$macro getMaster] getType] ne "BLOCK"} {
      continue
    }
    set pin_box [$pin getBBox]
    set macro_box [$macro getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
      set x [expr {[$macro_box xMin] - $halo - [[$inst getMaster] getWidth]}]
    } else {
      set x [expr {[$macro_box xMax] + $halo}]
    }
    $inst setLocation $x [expr {$pin_y - [[$inst getMaster] getHeight] / 2}]
    incr moved
  }
}
utl::info FLW 917 "Tie cells on macro pins: $moved moved beside their pins."

estimate_parasitics -placement
repair_timing -setup -verbose
