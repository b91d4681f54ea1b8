# ============================================================================
# eco.mk
# Functional ECO on the released routed database
# ============================================================================

ECO_MK      := $(abspath $(lastword $(MAKEFILE_LIST)))
ECO_PROJECT := $(abspath $(dir $(ECO_MK))..)

# The released layout and the patched sources are taken from wherever
# these point, so a rebuilt release needs no change here.
ECO_RELEASE_FLOW ?= $(ECO_PROJECT)/build/flow
ECO_RELEASE      ?= $(ECO_RELEASE_FLOW)/results/asap7/pbs_shredder/base
ECO_SRC          ?= $(ECO_PROJECT)/build/eco/src
ECO_SYNTH_DIR    ?= $(ECO_PROJECT)/build/eco/synth
ECO_WORK         ?= $(ECO_PROJECT)/build/eco/flow
ECO_VARIANT      ?= eco
ECO_THREADS      ?= 4
ECO_CLOCK_LEAF   ?= register
ECO_HOLD_MARGIN  ?= 9
ECO_RESIZE_LIMIT ?= 80
ECO_PATCH_ARGS   ?=
ECO_KIT          ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
LAYPNR           ?= /usr/local/bin/laypnr

ECO_RESULTS = $(ECO_WORK)/results/asap7/pbs_shredder/$(ECO_VARIANT)
ECO_REPORTS = $(ECO_WORK)/reports/asap7/pbs_shredder/$(ECO_VARIANT)
ECO_LOGS    = $(ECO_WORK)/logs/asap7/pbs_shredder/$(ECO_VARIANT)
ECO_NETLIST = $(ECO_SYNTH_DIR)/pbs_shredder.v

# The patched copy's design description lists its own RTL.
ECO_RTL = $(shell cd $(ECO_PROJECT) && python3 -c 'import json, os; \
  print(" ".join(os.path.abspath(f) for f in json.load(open("$(ECO_SRC)/design.json"))["files"]))')

ECO_MACROS = fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64
ECO_SS_LIBS = $(sort $(wildcard $(ECO_KIT)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*)) \
  $(sort $(wildcard $(ECO_KIT)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)) \
  $(foreach macro,$(ECO_MACROS),$(ECO_KIT)/lib/NLDM/$(macro).lib)

# The stock flow's makefile runs each step script with the flow's settings.
ECO_FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(ECO_PROJECT)/flow/config.mk WORK_HOME=$(ECO_WORK) \
  FLOW_VARIANT=$(ECO_VARIANT) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(ECO_THREADS) \
  SYNTH_NETLIST_FILES=$(ECO_RELEASE)/6_final.v SDC_FILE=$(ECO_PROJECT)/constraints/pbs_shredder_func.sdc

# $(1) step script, $(2) input database, $(3) log name
ECO_STEP = ECO_INPUT=$(2) ECO_EDITS=$(ECO_RESULTS)/eco_edits.tcl ECO_PROJECT=$(ECO_PROJECT) \
  ECO_CLOCK_LEAF=$(ECO_CLOCK_LEAF) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_RESIZE_LIMIT=$(ECO_RESIZE_LIMIT) \
  $(ECO_FLOW_MAKE) run RUN_SCRIPT=$(ECO_PROJECT)/flow/$(1) RUN_LOG_NAME_STEM=$(3) > /dev/null \
  || { tail -n 30 $(ECO_LOGS)/$(3).log; exit 1; }

.PHONY: eco-layout eco-synth eco-start eco-patch eco-place eco-route eco-repair eco-final eco-equiv

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

$(ECO_NETLIST): $(ECO_PROJECT)/tools/synth.tcl $(ECO_PROJECT)/constraints/pbs_shredder_func.sdc \
    $(ECO_SRC)/design.json $(ECO_SRC)/rtl/pbs_dispatch.sv
	@test -n "$(ECO_RTL)" || { echo "No RTL in $(ECO_SRC)/design.json"; exit 1; }
	mkdir -p $(ECO_SYNTH_DIR)
	rm -rf $(ECO_SYNTH_DIR)/stages
	cd $(ECO_PROJECT) && gatesyn --run-record $(ECO_SYNTH_DIR)/synth.run.json tools/synth.tcl \
	  $(ECO_SYNTH_DIR) constraints/pbs_shredder_func.sdc - $(ECO_RTL) \
	  > $(ECO_SYNTH_DIR)/synth.log 2>&1 || { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-040|PROOF-001' $(ECO_SYNTH_DIR)/synth.log

eco-synth: $(ECO_NETLIST)

# ----------------------------------------------------------------------------
# Steps on the database
# ----------------------------------------------------------------------------

# The released database and its constraints are copied in first, because
# the release may be rebuilt while the ECO runs.
eco-start:
	@test -f $(ECO_RELEASE)/6_final.odb || { echo "No released database in $(ECO_RELEASE)"; exit 1; }
	rm -rf $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	mkdir -p $(ECO_RESULTS) $(ECO_REPORTS) $(ECO_LOGS)
	cp $(ECO_RELEASE)/6_final.odb $(ECO_RESULTS)/eco_0_start.odb
	cp $(ECO_RELEASE)/6_final.sdc $(ECO_RESULTS)/eco_0_start.sdc
	cp $(ECO_RELEASE)/6_final.def $(ECO_RESULTS)/eco_0_start.def
	cp $(ECO_RELEASE_FLOW)/scan_chains.txt $(ECO_WORK)/scan_chains.txt
	date +%s > $(ECO_RESULTS)/eco_start.time
	ECO_NETLIST=$(ECO_RESULTS)/eco_0_start.v $(call ECO_STEP,eco_netlist.tcl,eco_0_start,eco_0_netlist)

eco-patch: $(ECO_NETLIST)
	python3 $(ECO_PROJECT)/scripts/eco_patch.py --new $(ECO_NETLIST) --old $(ECO_RESULTS)/eco_0_start.v \
	  --lib $(ECO_SS_LIBS) --tcl $(ECO_RESULTS)/eco_edits.tcl --report $(ECO_REPORTS)/eco_patch.rpt $(ECO_PATCH_ARGS)
	$(call ECO_STEP,eco_patch.tcl,eco_0_start,eco_1_patch)

eco-place:
	$(call ECO_STEP,eco_place.tcl,eco_1_patch,eco_2_place)

eco-route:
	$(call ECO_STEP,eco_route.tcl,eco_2_place,eco_3_route)

# The repaired database's own netlist, without fill, for the region check
eco-repair:
	$(call ECO_STEP,eco_repair.tcl,eco_3_route,eco_4_repair)
	ECO_NETLIST=$(ECO_RESULTS)/eco_4_repair.v $(call ECO_STEP,eco_netlist.tcl,eco_4_repair,eco_4_netlist)

# The repaired database is the flow's last stage, whose report writes the
# DEF, netlist and parasitics, and whose merge writes the GDS.
eco-final:
	cp $(ECO_RESULTS)/eco_4_repair.odb $(ECO_RESULTS)/6_1_fill.odb
	cp $(ECO_RESULTS)/eco_0_start.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ECO_FLOW_MAKE) do-6_report do-gds > $(ECO_LOGS)/eco_5_final.log 2>&1 || \
	  { tail -n 30 $(ECO_LOGS)/eco_5_final.log; exit 1; }
	@echo "ECO stage: $$(( $$(date +%s) - $$(cat $(ECO_RESULTS)/eco_start.time) )) s from the start"

# From the patched copy that make eco-src writes to the GDS
eco-layout: eco-synth
	$(MAKE) -f $(ECO_MK) eco-start
	$(MAKE) -f $(ECO_MK) eco-patch
	$(MAKE) -f $(ECO_MK) eco-place
	$(MAKE) -f $(ECO_MK) eco-route
	$(MAKE) -f $(ECO_MK) eco-repair
	$(MAKE) -f $(ECO_MK) eco-final

# ----------------------------------------------------------------------------
# Equivalence with the patched RTL
# ----------------------------------------------------------------------------

# The released proof's job, run on the ECO netlist against a reference from
# the patched sources, with the ECO synthesis stages as hints. eqcheck
# refuses paths through the build link, so every path is the real one.
ECO_REAL_BUILD = $(shell cd $(ECO_PROJECT)/build && pwd -P)
ECO_REAL_RTL   = $(subst $(ECO_PROJECT)/build/,$(ECO_REAL_BUILD)/,$(ECO_RTL))

eco-equiv:
	@test -f $(ECO_RESULTS)/6_final.v || { echo "No ECO netlist in $(ECO_RESULTS)"; exit 1; }
	$(MAKE) --no-print-directory -f $(ECO_PROJECT)/Makefile equiv \
	  EQUIV_DIR=$(ECO_REAL_BUILD)/eco/equiv \
	  EQUIV_SOURCE=$(subst $(ECO_PROJECT)/build/,$(ECO_REAL_BUILD)/,$(ECO_RESULTS))/6_final.v \
	  EQUIV_STAGES=$(subst $(ECO_PROJECT)/build/,$(ECO_REAL_BUILD)/,$(ECO_SYNTH_DIR))/stages \
	  EQUIV_RTL="$(ECO_REAL_RTL)"
