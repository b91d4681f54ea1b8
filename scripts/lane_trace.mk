# ============================================================================
# lane_trace.mk
# Routed lanes against the reference lane RTL
# ============================================================================

LANE_MK      := $(abspath $(lastword $(MAKEFILE_LIST)))
LANE_PROJECT := $(abspath $(dir $(LANE_MK))..)

LANE_TRACE_DIR          ?= $(LANE_PROJECT)/build/lane_trace
LANE_TRACE_NETLIST      ?= $(LANE_PROJECT)/build/flow/results/asap7/pbs_shredder/base/6_final.v
LANE_TRACE_ECO_NETLIST  ?= $(LANE_PROJECT)/build/eco/flow/results/asap7/pbs_shredder/eco/6_final.v
LANE_TRACE_LANES        ?= 4
LANE_TRACE_DAMAGED_LANE ?= 2
LANE_TRACE_CELLS        ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell

.PHONY: lane-trace lane-trace-eco lane-trace-selftest lane-trace-cells

# ----------------------------------------------------------------------------
# Cell models and sources
# ----------------------------------------------------------------------------

# The kit models its cells in RVT only. Copies renamed to the LVT and SLVT
# cells of the netlist go into the build folder.
LANE_TRACE_KIT_CELLS = $(wildcard $(LANE_TRACE_CELLS)/asap7sc7p5t_*_RVT_TT_*.v) $(LANE_TRACE_CELLS)/empty.v

$(LANE_TRACE_DIR)/cells_%.v: $(LANE_TRACE_KIT_CELLS)
	mkdir -p $(@D)
	cat $^ | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$*/g" > $@

lane-trace-cells: $(LANE_TRACE_DIR)/cells_L.v $(LANE_TRACE_DIR)/cells_SL.v

LANE_TRACE_MODELS = $(addprefix $(LANE_PROJECT)/tb/models/,fakeram7_64x256.sv fakeram7_64x28.sv fakeregfile_128x64.sv)
LANE_TRACE_REF    = $(addprefix $(LANE_PROJECT)/rtl/,pbs_pkg.sv pbs_clock_gate.sv pbs_record_buffer.sv \
  pbs_schema_table.sv pbs_lane_ref.sv)
LANE_TRACE_BENCH  = $(LANE_PROJECT)/tb/pbs_shredder_tb.sv $(LANE_PROJECT)/tb/lane_trace_tb.sv

# ----------------------------------------------------------------------------
# Comparison of one netlist
# ----------------------------------------------------------------------------

# $(1) is the run's folder name and $(2) the netlist. The netlist is copied
# first, because the flow may be run again meanwhile. A run passes on exit 0
# with the top-level testbench's BENCH PASS and LANE TRACE PASS last.
define lane_trace_run
	@test -n "$(LANE_TRACE_SIM)" || { echo "No simulator command, include tools/lane_trace.mk"; exit 1; }
	@test -f "$(2)" || { echo "No netlist $(2)"; echo "LANE TRACE FAIL"; exit 1; }
	@rm -rf $(LANE_TRACE_DIR)/$(1)
	@mkdir -p $(LANE_TRACE_DIR)/$(1)
	@echo "Netlist: $(2)"
	@cp $(2) $(LANE_TRACE_DIR)/$(1)/netlist.v
	@python3 $(LANE_PROJECT)/scripts/lane_taps.py --netlist $(LANE_TRACE_DIR)/$(1)/netlist.v \
	  --lanes $(LANE_TRACE_LANES) --out $(LANE_TRACE_DIR)/$(1)/lane_taps.svh \
	  > $(LANE_TRACE_DIR)/$(1)/taps.log 2>&1 || { cat $(LANE_TRACE_DIR)/$(1)/taps.log; echo "LANE TRACE FAIL"; exit 1; }
	@cd $(LANE_PROJECT) && start=$$(date +%s); \
	$(LANE_TRACE_SIM) -I$(LANE_TRACE_DIR)/$(1) $(LANE_TRACE_DIR)/cells_L.v $(LANE_TRACE_DIR)/cells_SL.v \
	  $(LANE_TRACE_MODELS) $(LANE_TRACE_DIR)/$(1)/netlist.v $(LANE_TRACE_REF) $(LANE_TRACE_BENCH) \
	  +test=workload > $(LANE_TRACE_DIR)/$(1)/run.log 2>&1; status=$$?; \
	echo "$$(( $$(date +%s) - start )) s, exit $$status" > $(LANE_TRACE_DIR)/$(1)/time.log; \
	grep -a -E '^(MISMATCH|BENCH|FIGURE|run |Lane|compared|LANE TRACE)|^ +[0-9]+ ' $(LANE_TRACE_DIR)/$(1)/run.log; \
	echo "Simulation: $$(cat $(LANE_TRACE_DIR)/$(1)/time.log)"; \
	[ $$status -eq 0 ] && grep -a -q '^BENCH PASS$$' $(LANE_TRACE_DIR)/$(1)/run.log && \
	  [ "$$(grep -a -v '^- ' $(LANE_TRACE_DIR)/$(1)/run.log | tail -n 1)" = "LANE TRACE PASS" ]
endef

lane-trace: lane-trace-cells
	$(call lane_trace_run,release,$(LANE_TRACE_NETLIST))

lane-trace-eco: lane-trace-cells
	$(call lane_trace_run,eco,$(LANE_TRACE_ECO_NETLIST))

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# One inverter next to a tuple flop of lane 2 becomes a buffer in a copy of
# the netlist. The run must fail with mismatches on that lane and no other.
lane-trace-selftest: lane-trace-cells
	@test -f "$(LANE_TRACE_NETLIST)" || { echo "No netlist $(LANE_TRACE_NETLIST)"; exit 1; }
	@mkdir -p $(LANE_TRACE_DIR)/damaged
	python3 $(LANE_PROJECT)/scripts/lane_trace_damage.py $(LANE_TRACE_NETLIST) \
	  $(LANE_TRACE_DIR)/damaged/source.v --lane $(LANE_TRACE_DAMAGED_LANE)
	@$(MAKE) --no-print-directory -f $(LANE_MK) LANE_TRACE_SIM='$(LANE_TRACE_SIM)' \
	  LANE_TRACE_DIR=$(LANE_TRACE_DIR)/damaged LANE_TRACE_NETLIST=$(LANE_TRACE_DIR)/damaged/source.v \
	  lane-trace > $(LANE_TRACE_DIR)/damaged/lane_trace.out 2>&1; status=$$?; \
	cat $(LANE_TRACE_DIR)/damaged/lane_trace.out; \
	lanes=$$(awk '$$1 ~ /^[0-9]+$$/ && NF == 6 && $$6 > 0 {print $$1}' $(LANE_TRACE_DIR)/damaged/lane_trace.out | xargs); \
	if [ $$status -ne 0 ] && grep -a -q '^LANE TRACE FAIL$$' $(LANE_TRACE_DIR)/damaged/lane_trace.out && \
	   [ "$$lanes" = "$(LANE_TRACE_DAMAGED_LANE)" ]; then \
	  echo "self-test passed: the damaged netlist fails with mismatches on lane $$lanes alone"; \
	else \
	  echo "self-test failed: exit $$status, mismatches on lanes '$$lanes'"; exit 1; \
	fi
