# ============================================================================
# lane_skip_length.sed
# Survivor 23, skip step left out of length_next
# ============================================================================
# Applied to rtl/pbs_lane.sv. With length_skip stuck at 0 in the mux tree of
# length_next alone, a skip step takes the value of the ready branch below it.

/^    end else if (length_skip) begin$/a\
      if (ready & ~chunk_cycle & (value_cycle | ~tag_long))\
        length_next = length_value;
