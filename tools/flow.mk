# ============================================================================
# flow.mk
# Stock layout flow run by laypnr
# ============================================================================

FLOW_MK     := $(abspath $(lastword $(MAKEFILE_LIST)))
TOOLS_DIR   := $(dir $(FLOW_MK))
PROJECT_DIR ?= $(abspath $(TOOLS_DIR)..)

FLOW_HOME    ?= /opt/orfs/flow
FLOW_DIR     ?= $(PROJECT_DIR)/flow
FLOW_CONFIG  ?= $(FLOW_DIR)/config.mk
FLOW_WORK    ?= $(PROJECT_DIR)/build/flow
FLOW_NETLIST ?= $(PROJECT_DIR)/build/synth/pbs_shredder.v
FLOW_SDC     ?= $(PROJECT_DIR)/constraints/pbs_shredder_func.sdc
FLOW_THREADS ?= 8
LAYPNR       ?= /usr/local/bin/laypnr
OPENROAD     ?= openroad

FLOW_RESULTS = $(FLOW_WORK)/results/asap7/pbs_shredder/base
FLOW_PICTURE ?= $(PROJECT_DIR)/doc/images/pbs_shredder_placed.png
FLOW_PICTURE_STAGE ?= 3_5_place_dp

# ----------------------------------------------------------------------------
# Stock flow
# ----------------------------------------------------------------------------

# laypnr's tree builder builds the latency that the constraints give a
# clock pin into the tree, counted from the register clock, and removes it
# from the constraints. The macro clock pins get their lead targets so
# (flow/macro_clock.tcl).
FLOW_TREE_ARGS ?= -latency_as_skew

# The netlist comes from synthesis, so the flow's own synthesis outputs are
# copied in here and marked old (-o): otherwise every call redoes every stage.
FLOW_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  FLOW_HOME=$(FLOW_HOME) DESIGN_CONFIG=$(FLOW_CONFIG) WORK_HOME=$(FLOW_WORK) \
  OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) PBS_TREE_TOOL_ARGS="$(FLOW_TREE_ARGS)" \
  SYNTH_NETLIST_FILES=$(FLOW_NETLIST) SDC_FILE=$(FLOW_SDC) \
  -o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# Inputs that the stock rules do not follow (the netlist, behind -o, and the
# hooks that no stage lists). Each stage keeps the checksums of its inputs
# beside its database, and an input whose content differs removes that
# database, so the run starts again there. Dates are not compared.
FLOW_STAGE_INPUTS = \
  1_synth:$(FLOW_RESULTS)/1_2_yosys.v \
  1_synth:$(FLOW_RESULTS)/1_2_yosys.sdc \
  2_1_floorplan:$(FLOW_CONFIG) \
  2_1_floorplan:$(FLOW_DIR)/dont_use.tcl \
  2_1_floorplan:$(FLOW_DIR)/pins.tcl \
  2_1_floorplan:$(FLOW_DIR)/fastroute.tcl \
  2_1_floorplan:$(FLOW_DIR)/scan_swap.tcl \
  2_2_floorplan_macro:$(FLOW_DIR)/macros.tcl \
  2_4_floorplan_pdn:$(FLOW_DIR)/pdn.tcl \
  2_4_floorplan_pdn:$(FLOW_DIR)/pdn_channels.tcl \
  3_3_place_gp:$(FLOW_DIR)/scan_stitch.tcl \
  3_5_place_dp:$(FLOW_DIR)/place_repair.tcl \
  4_1_cts:$(FLOW_DIR)/cts_finish.tcl \
  4_1_cts:$(FLOW_DIR)/macro_clock.tcl \
  4_1_cts:$(FLOW_DIR)/leaf_balance.tcl \
  4_1_cts:$(PROJECT_DIR)/constraints/pbs_shredder_func.sdc \
  5_2_route:$(PROJECT_DIR)/tools/route_repair.tcl \
  $(FLOW_EXTRA_INPUTS)

FLOW_PLACE_STAGES = 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell \
  2_4_floorplan_pdn 3_3_place_gp 3_4_place_resized 3_5_place_dp
FLOW_CTS_STAGES   = 4_1_cts
FLOW_ROUTE_STAGES = 5_1_grt 5_2_route 5_3_fillcell

.PHONY: flow-inputs flow-floorplan flow-place flow-cts flow-route flow-final \
        flow-defs flow-picture flow-clean

# A copy is made whenever the content differs, so a netlist or SDC that is
# swapped for an older file is still taken.
flow-inputs:
	mkdir -p $(FLOW_RESULTS)
	cmp -s $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v || cp $(FLOW_NETLIST) $(FLOW_RESULTS)/1_2_yosys.v
	cmp -s $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc || cp $(FLOW_SDC) $(FLOW_RESULTS)/1_2_yosys.sdc
	@for pair in $(FLOW_STAGE_INPUTS); do \
	  stage=$${pair%%:*}; input=$${pair#*:}; \
	  stamp=$(FLOW_RESULTS)/$$stage.inputs; \
	  if [ -e $(FLOW_RESULTS)/$$stage.odb ] && \
	     ! grep -qxF "$$(sha1sum $$input)" $$stamp 2>/dev/null; then \
	    echo "$$input has changed: stage $$stage runs again"; \
	    rm -f $(FLOW_RESULTS)/$$stage.odb; \
	  fi; \
	done
	@rm -f $(FLOW_RESULTS)/*.inputs
	@for pair in $(FLOW_STAGE_INPUTS); do \
	  sha1sum $${pair#*:} >> $(FLOW_RESULTS)/$${pair%%:*}.inputs; \
	done

flow-floorplan: flow-inputs
	$(FLOW_MAKE) floorplan
	$(MAKE) -f $(FLOW_MK) flow-defs FLOW_DEF_STAGES="$(wordlist 1,4,$(FLOW_PLACE_STAGES))"

flow-place: flow-inputs
	$(FLOW_MAKE) place
	$(MAKE) -f $(FLOW_MK) flow-defs FLOW_DEF_STAGES="$(FLOW_PLACE_STAGES)"

# Clock tree and routing: their hooks come with those stages.
flow-cts: flow-place
	$(FLOW_MAKE) cts
	$(MAKE) -f $(FLOW_MK) flow-defs FLOW_DEF_STAGES="$(FLOW_CTS_STAGES)"

flow-route: flow-cts
	$(FLOW_MAKE) route
	$(MAKE) -f $(FLOW_MK) flow-defs FLOW_DEF_STAGES="$(FLOW_ROUTE_STAGES)"

# Fill, final report with its netlist, DEF and parasitics, and the GDS merge
flow-final: flow-route
	$(FLOW_MAKE) finish

# ----------------------------------------------------------------------------
# A DEF beside each database
# ----------------------------------------------------------------------------

# Open tools read no laypnr database, so each stage is also written as DEF.
FLOW_DEF_STAGES ?= $(FLOW_PLACE_STAGES)

flow-defs: $(foreach stage,$(FLOW_DEF_STAGES),$(FLOW_RESULTS)/$(stage).def)

$(FLOW_RESULTS)/%.def: $(FLOW_RESULTS)/%.odb
	ODB_FILE=$< DEF_FILE=$@ $(LAYPNR) -no_init -threads $(FLOW_THREADS) \
	  -exit $(FLOW_HOME)/scripts/write_def.tcl > $(@:.def=_def.log) 2>&1

# ----------------------------------------------------------------------------
# Picture of the placed layout
# ----------------------------------------------------------------------------

FLOW_PLATFORM = $(FLOW_HOME)/platforms/asap7
FLOW_LEFS = $(FLOW_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL,$(FLOW_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64,$(FLOW_PLATFORM)/lef/$(macro).lef)

flow-picture: $(FLOW_RESULTS)/$(FLOW_PICTURE_STAGE).def
	mkdir -p $(dir $(FLOW_PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$(FLOW_LEFS)" PICTURE_DEF=$< \
	  PICTURE_FILE=$(FLOW_PICTURE) $(OPENROAD) -no_init -exit $(FLOW_DIR)/picture.tcl

flow-clean:
	rm -rf $(FLOW_WORK)

# ----------------------------------------------------------------------------
# Global-route log
# ----------------------------------------------------------------------------

# Lines of the global-route log that give the overflow in tracks after a
# routing pass (first group of each Tcl pattern). The last one in the log is
# the overflow that routing ended with.
FLOW_GRT_OVERFLOW_LINES = {^\[INFO GRT-9038\] Overflow: (\d+) tracks} \
  {^\[INFO GRT-9010\] \d+ gcell edges exceed the adjusted capacity by (\d+) tracks}

# A final overflow line of 5 tracks, for the self-test of the routed-layout check
FLOW_GRT_OVERFLOW_SAMPLE = [INFO GRT-9010] 5 gcell edges exceed the adjusted capacity by 5 tracks; all have free tracks.
