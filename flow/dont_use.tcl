# ============================================================================
# dont_use.tcl
# Barred cells for the floorplan's timing repair
# ============================================================================

# The floorplan stage repairs timing without setting the dont-use list, so
# it would size cells into the barred weak drives.
set_dont_use $::env(DONT_USE_CELLS)
