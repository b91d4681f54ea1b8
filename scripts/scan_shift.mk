# ============================================================================
# scan_shift.mk
# Scan shift simulation of the layout netlist
# ============================================================================

SCAN_MK      := $(abspath $(lastword $(MAKEFILE_LIST)))
SCAN_PROJECT := $(abspath $(dir $(SCAN_MK))..)
SCAN_DIR     ?= $(SCAN_PROJECT)/build/scansim
SCAN_FLOW    ?= $(SCAN_PROJECT)/build/flow
SCAN_RESULTS ?= $(SCAN_FLOW)/results/asap7/pbs_shredder/base
SCAN_CHAINS  ?= $(SCAN_FLOW)/scan_chains.txt
SCAN_KIT     ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
SCAN_THREADS ?= 4
SCAN_SEED    ?= 1
SCAN_SWAP    ?= 3:600 4:1200
SCAN_CASE    ?= good
OPENROAD     ?= openroad
YOSYS        ?= yosys
VERILATOR    ?= verilator

# Latest layout stage whose DEF is newer than the chain list, because a
# rerun of the flow leaves the DEFs of later stages behind until it gets there
SCAN_STAGES = 6_final 5_3_fillcell 5_2_route 4_1_cts 3_5_place_dp
ifndef SCAN_DEF
SCAN_DEF := $(shell for stage in $(SCAN_STAGES); do \
  if [ $(SCAN_RESULTS)/$$stage.def -nt $(SCAN_CHAINS) ]; then echo $(SCAN_RESULTS)/$$stage.def; break; fi; done)
endif

SCAN_LEFS = $(SCAN_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL,$(SCAN_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64,$(SCAN_KIT)/lef/$(macro).lef)

SCAN_LIBS = $(foreach vt,LVT RVT SLVT, \
  $(wildcard $(foreach group,AO OA INVBUF SIMPLE SEQ,$(SCAN_KIT)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_TT_nldm_*.lib*)))

SCAN_MODELS = $(wildcard $(SCAN_PROJECT)/tb/models/*.sv)
SCAN_TB     = $(SCAN_PROJECT)/tb/scan_shift_tb.sv

# The dataflow optimizer and C++ optimization are off: at 135,000 cells they
# took the build from 3 to 7.6 minutes, and the shift runs in a second.
SCAN_VERILATE = $(VERILATOR) --binary --timing -j $(SCAN_THREADS) \
  --x-initial unique --x-assign unique -fno-dfg \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --top-module scan_shift_tb -I$(SCAN_DIR)

SCAN_RUN = $(SCAN_DIR)/$(1)/obj/Vscan_shift_tb +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) \
  > $(SCAN_DIR)/$(1)/scan_shift.log 2>&1

SCAN_VERDICT = grep -a -v '^- ' $(SCAN_DIR)/$(1)/scan_shift.log | tail -n 1

.PHONY: scan-shift scan-shift-selftest scan-inputs scan-build

# ----------------------------------------------------------------------------
# Layout copy
# ----------------------------------------------------------------------------

# The flow may be run again at any time, so the DEF and chain list are copied
# first. A DEF older than the chain list belongs to an earlier stitching.
scan-inputs:
	@test -f "$(SCAN_DEF)" || { echo "No layout DEF newer than $(SCAN_CHAINS) in $(SCAN_RESULTS)"; exit 1; }
	@test -f "$(SCAN_CHAINS)" || { echo "No chain list $(SCAN_CHAINS)"; exit 1; }
	@test "$(SCAN_DEF)" -nt "$(SCAN_CHAINS)" || { echo "$(SCAN_DEF) is older than $(SCAN_CHAINS)"; exit 1; }
	mkdir -p $(SCAN_DIR)/good
	cmp -s $(SCAN_DEF) $(SCAN_DIR)/layout.def || cp $(SCAN_DEF) $(SCAN_DIR)/layout.def
	cmp -s $(SCAN_CHAINS) $(SCAN_DIR)/scan_chains.txt || cp $(SCAN_CHAINS) $(SCAN_DIR)/scan_chains.txt
	echo "$(SCAN_DEF)" > $(SCAN_DIR)/layout.source

# ----------------------------------------------------------------------------
# Netlist, chain table and cell models
# ----------------------------------------------------------------------------

$(SCAN_DIR)/good/pbs_shredder.v: $(SCAN_DIR)/layout.def $(SCAN_PROJECT)/scripts/scan_netlist.tcl
	NETLIST_LEFS="$(SCAN_LEFS)" NETLIST_DEF=$< NETLIST_OUT=$@ \
	  $(OPENROAD) -no_init -no_splash -threads $(SCAN_THREADS) \
	  -exit $(SCAN_PROJECT)/scripts/scan_netlist.tcl > $(SCAN_DIR)/netlist.log 2>&1

$(SCAN_DIR)/selftest/pbs_shredder.v: $(SCAN_DIR)/good/pbs_shredder.v $(SCAN_DIR)/scan_chains.txt \
    $(SCAN_PROJECT)/scripts/scan_swap_links.py
	mkdir -p $(@D)
	python3 $(SCAN_PROJECT)/scripts/scan_swap_links.py $(SCAN_DIR)/good/pbs_shredder.v \
	  $(SCAN_DIR)/scan_chains.txt $@ $(SCAN_SWAP)

$(SCAN_DIR)/scan_chains.svh: $(SCAN_DIR)/scan_chains.txt $(SCAN_PROJECT)/scripts/scan_chain_params.py
	python3 $(SCAN_PROJECT)/scripts/scan_chain_params.py $< $@

# The cells are built from the kit's Liberty functions, because Verilator
# ran the flops of the kit's Verilog models, which are tables, as open
# latches. Yosys leaves out the clock gate, whose Liberty function is a state
# table, so its model comes from tb/models.
$(SCAN_DIR)/cells.v: $(SCAN_LIBS)
	$(YOSYS) -q -p "$(foreach lib,$^,read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

$(SCAN_DIR)/%/obj/Vscan_shift_tb: $(SCAN_DIR)/%/pbs_shredder.v $(SCAN_DIR)/scan_chains.svh \
    $(SCAN_DIR)/cells.v $(SCAN_MODELS) $(SCAN_TB)
	rm -rf $(@D)
	$(SCAN_VERILATE) --Mdir $(@D) $(SCAN_DIR)/cells.v $(SCAN_MODELS) $< $(SCAN_TB) \
	  > $(SCAN_DIR)/$*/verilator.log 2>&1

scan-build:
	$(MAKE) --no-print-directory -f $(SCAN_MK) scan-inputs
	$(MAKE) --no-print-directory -f $(SCAN_MK) $(SCAN_DIR)/$(SCAN_CASE)/obj/Vscan_shift_tb

scan-shift:
	@mkdir -p $(SCAN_DIR)/$(SCAN_CASE)
	@$(MAKE) --no-print-directory -f $(SCAN_MK) scan-build > $(SCAN_DIR)/$(SCAN_CASE)/build.log 2>&1 || \
	  { tail -n 20 $(SCAN_DIR)/$(SCAN_CASE)/build.log; echo "SCAN FAIL"; exit 1; }
	@echo "Layout: $$(cat $(SCAN_DIR)/layout.source)"
	@$(call SCAN_RUN,$(SCAN_CASE)); status=$$?; \
	grep -a -v -e '^- ' -e '^SCAN ' $(SCAN_DIR)/$(SCAN_CASE)/scan_shift.log; \
	if [ $$status -eq 0 ] && [ "$$($(call SCAN_VERDICT,$(SCAN_CASE)))" = "SCAN PASS" ]; then \
	  echo "SCAN PASS"; \
	else \
	  echo "SCAN FAIL"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# Two flops in different chains trade their SI nets, which joins the head of
# each chain to the tail of the other. The run must fail on exactly those
# two chains.
SCAN_SWAP_CHAINS = $(sort $(foreach pick,$(SCAN_SWAP),$(firstword $(subst :, ,$(pick)))))

scan-shift-selftest:
	@mkdir -p $(SCAN_DIR)/selftest
	@$(MAKE) --no-print-directory -f $(SCAN_MK) scan-shift SCAN_CASE=selftest \
	  > $(SCAN_DIR)/selftest/shift.out 2> $(SCAN_DIR)/selftest/shift.err; status=$$?; \
	grep -a 'swapped' $(SCAN_DIR)/selftest/build.log; \
	cat $(SCAN_DIR)/selftest/shift.out; \
	last=$$(tail -n 1 $(SCAN_DIR)/selftest/shift.out); \
	failed=$$(awk '$$1 ~ /^[0-9]+$$/ && NF == 6 && $$6 > 0 {print $$1}' $(SCAN_DIR)/selftest/shift.out | sort | xargs); \
	if [ $$status -ne 0 ] && [ "$$last" = "SCAN FAIL" ] && [ "$$failed" = "$(SCAN_SWAP_CHAINS)" ]; then \
	  echo "self-test passed: scan-shift exits $$status, and the swapped links fail chains $$failed and no other"; \
	else \
	  echo "self-test failed: exit $$status, last line '$$last', chains with mismatches: $$failed"; exit 1; \
	fi
