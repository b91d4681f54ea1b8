# ============================================================================
# lane_skip_length_kept.sed
# Self-test mutant, skip step stays in the length cycle
# ============================================================================
# Applied to rtl/pbs_lane.sv. The skip step loads length_q as survivor 23
# does and stays in MODE_LENGTH, so the next step reads the new length.

/^    end else if (length_skip) begin$/,/^      flush_skip    = /{
  /^    end else if (length_skip) begin$/a\
      if (ready & ~chunk_cycle & (value_cycle | ~tag_long))\
        length_next = length_value;
  s/^      mode_next     = MODE_TAG;$/      mode_next     = MODE_LENGTH;/
}
