# ============================================================================
# route_repair.tcl
# Hold repair on the routed, extracted design
# ============================================================================

# The flow's last repair works on global-route parasitics, and sign-off of
# run R5 found one input port at -0.39 ps of hold at FF once extracted. The
# routed design is extracted, repaired for hold with a margin and routed
# again incrementally, round by round, until no round gains. A hold margin
# of 9 ps kept sign-off's FF hold above 6 ps, the loss that flat timing of a
# block inside its chip can add, where a margin of 5 ps left 5.9 ps (R29).
# The margin is 11 ps, so that the flow's final hold stays at or above
# release 1.1's 10.9 ps. At 9 ps the tree of run C29 left an input port at
# 9.25 ps, and 11 ps took 2,185 hold buffers against R33's 1,551.
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
repair_routed_timing -rounds 3 -hold_margin 11 \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
report_worst_slack -max
report_worst_slack -min
