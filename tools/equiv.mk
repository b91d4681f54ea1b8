# ============================================================================
# equiv.mk
# Equivalence of the layout netlist with the RTL
# ============================================================================

EQUIV_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# eqcheck refuses a path through a symbolic link, and build/ is one, so
# every path below is the real one.
EQUIV_BUILD := $(shell mkdir -p $(EQUIV_PROJECT)/build && cd $(EQUIV_PROJECT)/build && pwd -P)
EQUIV_DIR     ?= $(EQUIV_BUILD)/equiv
EQUIV_RESULTS ?= $(EQUIV_BUILD)/flow/results/asap7/pbs_shredder/base
EQUIV_STAGES  ?= $(EQUIV_BUILD)/synth/stages
EQUIV_KIT     ?= /opt/orfs/flow/platforms/asap7
EQUIV_BUDGET  ?= 1800
EQUIV_THREADS ?= 4
EQUIV_JOB     := $(EQUIV_PROJECT)/tools/eqcheck/job.yaml
OPENROAD      ?= openroad

# The last netlist of the flow, or before the finish stage the last DEF,
# which is turned into a netlist here
EQUIV_SOURCE ?= $(firstword $(wildcard $(addprefix $(EQUIV_RESULTS)/, \
  6_final.v 5_3_fillcell.def 5_2_route.def 4_1_cts.def 3_5_place_dp.def)))

EQUIV_RTL := $(shell cd $(EQUIV_PROJECT) && python3 -c 'import json; \
  print(" ".join(json.load(open("design.json"))["files"]))')

EQUIV_MACROS = fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64
EQUIV_LIBS = $(sort $(wildcard $(EQUIV_KIT)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*)) \
  $(sort $(wildcard $(EQUIV_KIT)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)) \
  $(foreach macro,$(EQUIV_MACROS),$(EQUIV_KIT)/lib/NLDM/$(macro).lib)
EQUIV_LEFS = $(EQUIV_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL,$(EQUIV_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(EQUIV_MACROS),$(EQUIV_KIT)/lef/$(macro).lef)

EQUIV_COMMA := ,
EQUIV_LIBERTY = $(subst $(EQUIV_SPACE),$(EQUIV_COMMA) ,$(strip $(foreach lib,$(EQUIV_LIBS),'$(lib)')))
EQUIV_SPACE := $(subst ,, )

.PHONY: equiv equiv-selftest

# ----------------------------------------------------------------------------
# Run folder
# ----------------------------------------------------------------------------

# Builds run folder $(1): the reference and a copy of the netlist without
# scan_out, the synthesis stages as hints, and the job. eqcheck takes no
# input from its own folder, so the inputs go one level below.
define equiv_prepare
	@test -n "$(EQUIV_BUILD)" || { echo "no build folder"; exit 1; }
	@test -n "$(EQUIV_SOURCE)" || { echo "no netlist or DEF in $(EQUIV_RESULTS)"; exit 1; }
	@test -d $(EQUIV_STAGES) || { echo "no synthesis stages in $(EQUIV_STAGES)"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)/in
	@echo "netlist from $(EQUIV_SOURCE)"
	@case $(EQUIV_SOURCE) in \
	  *.v) cp $(EQUIV_SOURCE) $(1)/layout.v ;; \
	  *.def) EQUIV_LEFS="$(EQUIV_LEFS)" EQUIV_DEF=$(EQUIV_SOURCE) EQUIV_NETLIST=$(1)/layout.v \
	         $(OPENROAD) -no_init -no_splash -exit $(EQUIV_PROJECT)/tools/eqcheck/def_netlist.tcl \
	         > $(1)/layout.log 2>&1 ;; \
	  *) false ;; \
	esac
	@echo "reference from the RTL of design.json"
	@cd $(EQUIV_PROJECT) && gatesyn ref --top pbs_shredder --names slang $(addprefix --lib ,$(EQUIV_LIBS)) \
	  -o $(1)/in/ref.v --findings $(1)/ref.findings --remove-port scan_out $(EQUIV_RTL) \
	  > $(1)/ref.log 2>&1 || { tail -n 20 $(1)/ref.log; exit 1; }
	sed -e '/^ *scan_out,$$/d' -e 's/^ output \[15:0\] scan_out;/ wire [15:0] scan_out;/' \
	  $(1)/layout.v > $(1)/in/net.v
	@! grep -q -E '^ *(output .*scan_out;|scan_out[,)])' $(1)/in/net.v || \
	  { echo "scan_out is still a port of the netlist copy"; exit 1; }
	cp -r $(EQUIV_STAGES) $(1)/in/stages
	@sed -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" -e 's|@THREADS@|$(EQUIV_THREADS)|' \
	  -e 's|@BUDGET@|$(EQUIV_BUDGET)|' $(EQUIV_JOB) > $(1)/job.yaml
endef

# Only exit 0 is a proof: 1 is a difference, 2 no answer, 3 to 5 a refusal.
define equiv_run
	cd $(1) && eqcheck --config job.yaml > run.log 2>&1; echo $$? > $(1)/status
	@grep -a -o 'Verdict: .*' $(1)/run.log | cut -c1-400 || echo "no verdict in $(1)/run.log"
endef

# ----------------------------------------------------------------------------
# Proof
# ----------------------------------------------------------------------------

equiv:
	$(call equiv_prepare,$(EQUIV_DIR)/run)
	$(call equiv_run,$(EQUIV_DIR)/run)
	@status=$$(cat $(EQUIV_DIR)/run/status); \
	if [ "$$status" = 0 ]; then echo "EQUIV PASS"; else echo "EQUIV FAIL (exit $$status)"; exit 1; fi

# The output buffer of tuple_valid becomes an inverter, so the copy
# differs from the RTL at a port. The check must end with exit 1.
equiv-selftest:
	$(call equiv_prepare,$(EQUIV_DIR)/selftest)
	sed -z -e 's/\n BUFx[0-9a-z]*_ASAP7_75t_S\?L \([^ ]*\) (\.A(\([^)]*\)),\n *\.Y(tuple_valid));/\n INVx2_ASAP7_75t_L \1 (.A(\2),\n    .Y(tuple_valid));/' \
	  $(EQUIV_DIR)/selftest/in/net.v > $(EQUIV_DIR)/selftest/changed.v
	@! cmp -s $(EQUIV_DIR)/selftest/in/net.v $(EQUIV_DIR)/selftest/changed.v || \
	  { echo "no buffer drives tuple_valid: nothing was changed"; exit 1; }
	diff $(EQUIV_DIR)/selftest/in/net.v $(EQUIV_DIR)/selftest/changed.v || true
	mv $(EQUIV_DIR)/selftest/changed.v $(EQUIV_DIR)/selftest/in/net.v
	$(call equiv_run,$(EQUIV_DIR)/selftest)
	@status=$$(cat $(EQUIV_DIR)/selftest/status); \
	if [ "$$status" = 1 ]; then \
	  echo "self-test passed: the changed netlist is not equivalent (exit 1)"; \
	else \
	  echo "self-test failed: exit $$status on the changed netlist"; exit 1; \
	fi
