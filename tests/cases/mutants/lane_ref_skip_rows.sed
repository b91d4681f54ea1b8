# ============================================================================
# lane_ref_skip_rows.sed
# Skip row count taken from position bits 11 to 4
# ============================================================================
# Applied to rtl/pbs_lane_ref.sv. The row count of a skip is taken from one
# bit lower, so a skip inside one row may advance the row or flush the
# stream, and a skip across rows fetches from the wrong row.

s/^  assign skip_rows     = skip_position\[11:5\] - row_index;$/  assign skip_rows     = skip_position[11:4] - row_index;/
