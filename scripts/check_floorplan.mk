# ============================================================================
# check_floorplan.mk
# Floorplan and scan check, and its self-test
# ============================================================================

CHECK_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECK_FLOW    ?= $(CHECK_PROJECT)/build/flow
CHECK_DEF     ?= $(CHECK_FLOW)/results/asap7/pbs_shredder/base/3_5_place_dp.def
CHECK_CHAINS  ?= $(CHECK_FLOW)/scan_chains.txt
CHECK_CONFIG  ?= $(CHECK_PROJECT)/flow/config.mk
CHECK_BAD     ?= $(CHECK_FLOW)/selftest/bad_floorplan.def
CHECK_KIT     ?= /opt/orfs/flow/platforms/asap7
OPENROAD      ?= openroad

CHECK_LEFS = $(CHECK_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL,$(CHECK_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64,$(CHECK_KIT)/lef/$(macro).lef)

CHECK_RUN = CHECK_LEFS="$(CHECK_LEFS)" CHECK_CONFIG=$(CHECK_CONFIG) CHECK_CHAINS=$(CHECK_CHAINS) \
  $(OPENROAD) -no_init -no_splash -exit $(CHECK_PROJECT)/scripts/check_floorplan.tcl

.PHONY: check-floorplan check-floorplan-selftest

check-floorplan:
	mkdir -p $(CHECK_FLOW)
	CHECK_DEF=$(CHECK_DEF) $(CHECK_RUN) > $(CHECK_FLOW)/check_floorplan.log 2>&1; \
	status=$$?; grep -a -E '^(PASS|FAIL|all rules|[0-9]+ rules)' $(CHECK_FLOW)/check_floorplan.log; exit $$status

# The broken copy must fail on the orientation, pin and scan port rules,
# beyond what the good DEF already fails, and otherwise only on rules that
# a turned macro also breaks.
CHECK_MUST_FAIL = orientation pin_sides scan_ports
CHECK_MAY_FAIL  = keepout lane_tiles macro_grid grid

check-floorplan-selftest:
	mkdir -p $(dir $(CHECK_BAD))
	python3 $(CHECK_PROJECT)/scripts/make_bad_floorplan.py $(CHECK_DEF) $(CHECK_CHAINS) $(CHECK_BAD)
	CHECK_DEF=$(CHECK_DEF) $(CHECK_RUN) > $(CHECK_BAD:.def=_good.log) 2>&1; \
	CHECK_DEF=$(CHECK_BAD) $(CHECK_RUN) > $(CHECK_BAD:.def=.log) 2>&1; \
	status=$$?; grep -a -E '^(PASS|FAIL)' $(CHECK_BAD:.def=.log); \
	before=$$(grep -a '^FAIL' $(CHECK_BAD:.def=_good.log) | awk '{print $$2}'); \
	failed=$$(grep -a '^FAIL' $(CHECK_BAD:.def=.log) | awk '{print $$2}'); \
	added=$$(for rule in $$failed; do echo " "$$before" " | grep -q " $$rule " || echo $$rule; done); \
	ok=1; [ $$status -ne 0 ] || ok=0; \
	for rule in $(CHECK_MUST_FAIL); do echo "$$added" | grep -qx $$rule || ok=0; done; \
	for rule in $$added; do echo " $(CHECK_MUST_FAIL) $(CHECK_MAY_FAIL) " | grep -q " $$rule " || ok=0; done; \
	if [ $$ok -eq 1 ]; then \
	  echo "self-test passed: the broken floorplan also fails on" $$added; \
	else \
	  echo "self-test failed: exit $$status, rules failed beyond the good DEF:" $$added; exit 1; \
	fi
