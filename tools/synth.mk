# ============================================================================
# synth.mk
# Synthesis settings and netlist rule
# ============================================================================

SYNTH_DIR     := build/synth
SYNTH_SDC     := constraints/pbs_shredder_func.sdc
SYNTH_SCRIPT  := tools/synth.tcl
SYNTH_NETLIST := $(SYNTH_DIR)/pbs_shredder.v

# N_LANES of the top; '-' keeps the RTL default
SYNTH_LANES ?= -

SYNTH_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

$(SYNTH_NETLIST): $(SYNTH_SCRIPT) $(SYNTH_SDC) $(SYNTH_RTL) design.json
	mkdir -p $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/stages
	gatesyn --run-record $(SYNTH_DIR)/synth.run.json $(SYNTH_SCRIPT) \
	  $(SYNTH_DIR) $(SYNTH_SDC) $(SYNTH_LANES) $(SYNTH_RTL) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(SYNTH_DIR)/synth.log

.PHONY: synth
synth: $(SYNTH_NETLIST)
