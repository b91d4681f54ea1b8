# ============================================================================
# place_repair.tcl
# Setup repair before detailed placement
# ============================================================================

# This stage of the flow sets no dont-use list of its own, and without it
# the repair picks the barred weak sizes.
set_dont_use $::env(DONT_USE_CELLS)

estimate_parasitics -placement
repair_timing -setup -verbose
