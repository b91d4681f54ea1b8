# ============================================================================
# lane_trace.mk
# Simulator command of the lane trace comparison
# ============================================================================

POPPY               ?= poppy
LANE_TRACE_SEED     ?= 1
LANE_TRACE_THREADS  ?= 3

# Four states, the kit's cells without their specify blocks. The scan flops
# have no reset, and the top-level testbench fails on an unknown scan_out,
# so every sequential table starts from a seeded random state.
LANE_TRACE_SIM = $(POPPY) sim --top lane_trace_tb --seed $(LANE_TRACE_SEED) \
  --threads $(LANE_TRACE_THREADS) --timescale 1ns/1ps -nospecify \
  -initreg random:$(LANE_TRACE_SEED)
