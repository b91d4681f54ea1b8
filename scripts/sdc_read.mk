# ============================================================================
# sdc_read.mk
# Constraints read on every netlist of the flow
# ============================================================================

SDC_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SDC_DIR     ?= $(SDC_PROJECT)/build/sdc_read
SDC_KIT     ?= /opt/orfs/flow/platforms/asap7
SDC_RESULTS ?= $(SDC_PROJECT)/build/flow/results/asap7/pbs_shredder/base
OPENROAD    ?= openroad

# Synthesis netlist, scan-swapped floorplan and routed layout
SDC_NETLISTS ?= $(SDC_PROJECT)/build/synth/pbs_shredder.v \
  $(SDC_RESULTS)/2_1_floorplan.def $(SDC_RESULTS)/6_final.def

SDC_MACROS = fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64
SDC_LEFS = $(SDC_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL,$(SDC_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(SDC_MACROS),$(SDC_KIT)/lef/$(macro).lef)

# LVT first, so that the time unit is ps
SDC_LIBS = $(sort $(wildcard $(SDC_KIT)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*)) \
  $(sort $(wildcard $(SDC_KIT)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*)) \
  $(foreach macro,$(SDC_MACROS),$(SDC_KIT)/lib/NLDM/$(macro).lib)

SDC_FUNC  = $(SDC_PROJECT)/constraints/pbs_shredder_func.sdc
SDC_SHIFT = $(SDC_PROJECT)/constraints/pbs_shredder_shift.sdc

SDC_RUN = env -u PBS_LAYOUT_FLOW SDC_LEFS="$(SDC_LEFS)" SDC_LIBS="$(SDC_LIBS)" \
  $(OPENROAD) -no_init -no_splash -threads 1 -exit $(SDC_PROJECT)/scripts/sdc_read.tcl

# One read: netlist, constraints, layout flow (0 or 1), log
sdc_read_one = SDC_NETLIST=$(1) SDC_FILE=$(2) SDC_LAYOUT_FLOW=$(3) $(SDC_RUN) > $(4) 2>&1; \
  status=$$?; grep -a -E '^(Constraints|PASS|FAIL|      |input:)' $(4); \
  [ $$status -eq 0 ] && tail -n 1 $(4) | grep -qx 'SDC_READ PASS'

.PHONY: sdc-read sdc-read-selftest

# ----------------------------------------------------------------------------
# Every netlist in both modes and in the layout flow's branch
# ----------------------------------------------------------------------------

sdc-read:
	@mkdir -p $(SDC_DIR); failed=0; \
	for netlist in $(SDC_NETLISTS); do \
	  base=$(SDC_DIR)/$$(basename $$netlist | tr . _); \
	  { $(call sdc_read_one,$$netlist,$(SDC_FUNC),0,$${base}_func.log); } || failed=1; \
	  { $(call sdc_read_one,$$netlist,$(SDC_FUNC),1,$${base}_func_layout.log); } || failed=1; \
	  { $(call sdc_read_one,$$netlist,$(SDC_SHIFT),0,$${base}_shift.log); } || failed=1; \
	done; \
	if [ $$failed -eq 0 ]; then echo "sdc-read PASS"; else echo "sdc-read FAIL"; exit 1; fi

# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

# A synthesis netlist with one held address bit of the ring side renamed must
# stop the func read on the handshake count, in both branches.
SDC_BAD_NETLIST = $(SDC_DIR)/bad_handshake.v
SDC_BAD_MESSAGE = 50 handshake registers expected in u_ring, found 49

sdc-read-selftest:
	@mkdir -p $(SDC_DIR)
	sed -e 's/ \\u_ring\.cfg_addr\[3\]\$$_DFFE_PP_ / \\u_ring.cfg_addr_spare[3]$$_DFFE_PP_ /' \
	  $(firstword $(SDC_NETLISTS)) > $(SDC_BAD_NETLIST)
	@[ $$(grep -c 'u_ring\.cfg_addr_spare\[3\]' $(SDC_BAD_NETLIST)) -eq 1 ] || \
	  { echo "self-test failed: the register to rename is not in $(firstword $(SDC_NETLISTS))"; exit 1; }
	@ok=1; \
	for branch in 0 1; do \
	  log=$(SDC_DIR)/bad_handshake_$$branch.log; \
	  if $(call sdc_read_one,$(SDC_BAD_NETLIST),$(SDC_FUNC),$$branch,$$log); then ok=0; fi; \
	  grep -a -q '$(SDC_BAD_MESSAGE)' $$log || ok=0; \
	done; \
	if [ $$ok -eq 1 ]; then \
	  echo "self-test passed: a renamed handshake register stops the read in both branches"; \
	else \
	  echo "self-test failed: the read of the renamed copy did not stop on the count"; exit 1; \
	fi
