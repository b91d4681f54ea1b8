# ============================================================================
# reset_sim.mk
# Four-state reset simulation in poppy
# ============================================================================

RESET_MK      := $(abspath $(lastword $(MAKEFILE_LIST)))
RESET_PROJECT := $(abspath $(dir $(RESET_MK))..)
RESET_DIR     ?= $(RESET_PROJECT)/build/scansim/reset
RESET_RESULTS ?= $(RESET_PROJECT)/build/flow/results/asap7/pbs_shredder/base
RESET_CELLS   ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/verilog/stdcell
RESET_SEED    ?= 1
RESET_THREADS ?= 4
POPPY         ?= poppy

# Final netlist when the flow has written it, else the routed one that the
# scan shift simulation writes from the DEF. It is copied before the run,
# because the flow may be run again meanwhile.
RESET_NETLIST ?= $(firstword $(wildcard $(RESET_RESULTS)/6_final.v \
  $(RESET_PROJECT)/build/scansim/good/pbs_shredder.v))

RESET_TB     = $(RESET_PROJECT)/tb/reset_xcheck_tb.sv
RESET_MACROS = $(addprefix $(RESET_PROJECT)/tb/models/,fakeram7_64x256.sv fakeram7_64x28.sv fakeregfile_128x64.sv)

# Four states are the default. Sources without a time unit get the bench's.
RESET_POPPY = $(POPPY) sim --top reset_xcheck_tb --seed $(RESET_SEED) \
  --threads $(RESET_THREADS) --timescale 1ns/1ps

RESET_SHOW = grep -a -E '^(at |core:|ring:|unknown|BENCH)' $(1)
RESET_LAST = grep -a -v '^- ' $(1) | tail -n 1

.PHONY: reset-xcheck reset-xcheck-selftest reset-xcheck-netlist reset-files

# ----------------------------------------------------------------------------
# File lists
# ----------------------------------------------------------------------------

# The kit models its cells in RVT only. Copies renamed to the LVT and SLVT
# cells of the netlist go into the build folder. Their primitives are
# guarded, so both copies load together.
reset-files:
	mkdir -p $(RESET_DIR)
	python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' \
	  $(RESET_PROJECT)/design.json | sed 's|^|$(RESET_PROJECT)/|' > $(RESET_DIR)/rtl.f
	ls $(RESET_PROJECT)/tb/models/*.sv >> $(RESET_DIR)/rtl.f
	echo $(RESET_TB) >> $(RESET_DIR)/rtl.f
	for vt in L SL; do \
	  cat $(RESET_CELLS)/asap7sc7p5t_*_RVT_TT_*.v $(RESET_CELLS)/empty.v | \
	    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" > $(RESET_DIR)/cells_$$vt.v; \
	done
	printf '%s\n' $(RESET_DIR)/cells_L.v $(RESET_DIR)/cells_SL.v $(RESET_MACROS) \
	  $(RESET_DIR)/netlist.v $(RESET_TB) > $(RESET_DIR)/netlist.f

# ----------------------------------------------------------------------------
# RTL
# ----------------------------------------------------------------------------

reset-xcheck: reset-files
	@$(RESET_POPPY) -D RTL_PROBES -f $(RESET_DIR)/rtl.f > $(RESET_DIR)/rtl.log 2>&1; status=$$?; \
	$(call RESET_SHOW,$(RESET_DIR)/rtl.log); \
	if [ $$status -ne 0 ] || [ "$$($(call RESET_LAST,$(RESET_DIR)/rtl.log))" != "BENCH PASS" ]; then \
	  echo "reset-xcheck failed: exit $$status, see $(RESET_DIR)/rtl.log"; exit 1; \
	fi

# Without the resets the control outputs stay unknown, and the bench must
# say so.
reset-xcheck-selftest: reset-files
	@$(RESET_POPPY) -D RTL_PROBES -f $(RESET_DIR)/rtl.f +skip_reset > $(RESET_DIR)/rtl_skip_reset.log 2>&1; status=$$?; \
	$(call RESET_SHOW,$(RESET_DIR)/rtl_skip_reset.log); \
	last=$$($(call RESET_LAST,$(RESET_DIR)/rtl_skip_reset.log)); \
	if [ $$status -ne 0 ] && [ "$$last" = "BENCH FAIL" ]; then \
	  echo "self-test passed: without reset the bench fails (exit $$status)"; \
	else \
	  echo "self-test failed: exit $$status, last line '$$last'"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Layout netlist
# ----------------------------------------------------------------------------

# The kit's cells are run without their specify blocks, all delays zero.
reset-xcheck-netlist: reset-files
	@test -n "$(RESET_NETLIST)" || { echo "No netlist: run the flow to its end or make scan-shift"; exit 1; }
	@echo "Netlist: $(RESET_NETLIST)"
	@cmp -s $(RESET_NETLIST) $(RESET_DIR)/netlist.v || cp $(RESET_NETLIST) $(RESET_DIR)/netlist.v
	@$(RESET_POPPY) -nospecify -f $(RESET_DIR)/netlist.f +scan_out_free > $(RESET_DIR)/netlist.log 2>&1; status=$$?; \
	$(call RESET_SHOW,$(RESET_DIR)/netlist.log); \
	if [ $$status -ne 0 ] || [ "$$($(call RESET_LAST,$(RESET_DIR)/netlist.log))" != "BENCH PASS" ]; then \
	  echo "reset-xcheck-netlist failed: exit $$status, see $(RESET_DIR)/netlist.log"; exit 1; \
	fi
