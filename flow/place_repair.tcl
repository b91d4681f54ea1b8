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
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

estimate_parasitics -placement
repair_timing -setup -verbose
