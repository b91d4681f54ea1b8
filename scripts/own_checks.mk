# ============================================================================
# own_checks.mk
# Cell mix, outline, clock tree and routed-layout checks
# ============================================================================

OWN_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OWN_FLOW    ?= $(OWN_PROJECT)/build/flow
OWN_RESULTS ?= $(OWN_FLOW)/results/asap7/pbs_shredder/base
OWN_REPORTS ?= $(OWN_FLOW)/reports/asap7/pbs_shredder/base
OWN_LOGS    ?= $(OWN_FLOW)/logs/asap7/pbs_shredder/base
OWN_DIR     ?= $(OWN_PROJECT)/build/ownchecks
OWN_KIT     ?= /opt/orfs/flow/platforms/asap7
OPENROAD    ?= openroad

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

OWN_MACROS = fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64
OWN_LEFS = $(OWN_KIT)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L SL,$(OWN_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach macro,$(OWN_MACROS),$(OWN_KIT)/lef/$(macro).lef)

# LVT first, so that the time unit is ps, and the macros' ns views last
own_libs = $(sort $(wildcard $(OWN_KIT)/lib/NLDM/asap7sc7p5t_*_LVT_$(1)_nldm_2*.lib*)) \
  $(sort $(wildcard $(OWN_KIT)/lib/NLDM/asap7sc7p5t_*_SLVT_$(1)_nldm_2*.lib*)) \
  $(foreach macro,$(OWN_MACROS),$(OWN_KIT)/lib/NLDM/$(macro).lib)
OWN_SS_LIBS = $(call own_libs,SS)
OWN_FF_LIBS = $(call own_libs,FF)

# ----------------------------------------------------------------------------
# Layouts and limits
# ----------------------------------------------------------------------------

# The latest layout of the flow, and the latest one with a clock tree
OWN_LAYOUT ?= $(firstword $(wildcard $(addprefix $(OWN_RESULTS)/, \
  6_final.def 5_3_fillcell.def 5_2_route.def 4_1_cts.def 3_5_place_dp.def)))
OWN_TREE_DEF ?= $(firstword $(wildcard $(addprefix $(OWN_RESULTS)/, \
  6_final.def 5_3_fillcell.def 5_2_route.def 4_1_cts.def)))
OWN_TREE_SPEF ?= $(if $(filter %/6_final.def,$(OWN_TREE_DEF)),$(wildcard $(OWN_RESULTS)/6_final.spef))
OWN_ROUTE_DEF  ?= $(OWN_RESULTS)/6_final.def
OWN_ROUTE_SPEF ?= $(if $(filter %/6_final.def,$(OWN_ROUTE_DEF)),$(wildcard $(OWN_RESULTS)/6_final.spef))
OWN_ROUTE_DRC  ?= $(OWN_REPORTS)/5_route_drc.rpt
OWN_PENDING    ?= $(OWN_PROJECT)/signoff/pending

OWN_SLVT_LIMIT      ?= 28
OWN_ASPECT          ?= 1.6
OWN_START           ?= 60
OWN_MAX_UTILIZATION ?= 70
OWN_MAX_SKEW        ?= 40
OWN_MAX_INSERTION   ?= 350
OWN_MAX_GATE_OFFSET ?= 100

# Lead windows of the macro clock pins at SS (ps), by type
OWN_MACRO_WINDOWS   ?= fakeram7_64x256 30 88 fakeram7_64x28 32 54 fakeregfile_128x64 24 172

# The flow reruns often, so every check reads its own copy of its inputs.
# A missing input stays missing, and the check fails on it.
own_copy = mkdir -p $(OWN_DIR)/inputs; $(foreach file,$(1),\
  rm -f $(OWN_DIR)/inputs/$(notdir $(file)); \
  if [ -n "$(file)" ] && [ -e $(file) ]; then cp $(file) $(OWN_DIR)/inputs/; fi;)
own_input = $(if $(1),$(OWN_DIR)/inputs/$(notdir $(1)))

# Runs a check with its log, prints its table, and passes only on exit 0
# with the last line NAME PASS.
own_report = status=$$?; sed -n '/$(2)/,$$p' $(1) | grep -a -v -E '^\[(INFO|WARNING)'; \
  grep -a '^input:' $(1); \
  [ $$status -eq 0 ] && tail -n 1 $(1) | grep -qx '$(3) PASS'

.PHONY: cell-mix outline clock-tree check-route own-checks own-checks-selftest \
        cell-mix-selftest outline-selftest clock-tree-selftest clock-tree-offset-selftest \
        check-route-selftest

own-checks: cell-mix outline clock-tree check-route

# ----------------------------------------------------------------------------
# Cell mix
# ----------------------------------------------------------------------------

OWN_CELL_MIX = python3 $(OWN_PROJECT)/scripts/cell_mix.py --lef $(OWN_LEFS)

cell-mix:
	@$(call own_copy,$(OWN_LAYOUT))
	$(OWN_CELL_MIX) --def $(call own_input,$(OWN_LAYOUT)) --limit $(OWN_SLVT_LIMIT) \
	  > $(OWN_DIR)/cell_mix.log 2>&1; $(call own_report,$(OWN_DIR)/cell_mix.log,^,CELL_MIX)

# Every LVT cell turned SLVT must fail on the share, not on the input.
cell-mix-selftest:
	@$(call own_copy,$(OWN_LAYOUT))
	sed -e '/^COMPONENTS/,/^END COMPONENTS/s/_ASAP7_75t_L /_ASAP7_75t_SL /' \
	  $(call own_input,$(OWN_LAYOUT)) > $(OWN_DIR)/bad_cell_mix.def
	$(OWN_CELL_MIX) --def $(OWN_DIR)/bad_cell_mix.def --limit $(OWN_SLVT_LIMIT) \
	  > $(OWN_DIR)/bad_cell_mix.log 2>&1; status=$$?; cat $(OWN_DIR)/bad_cell_mix.log; \
	if [ $$status -ne 0 ] && grep -q '^SLVT share of cells.*FAIL$$' $(OWN_DIR)/bad_cell_mix.log; then \
	  echo "self-test passed: the all-SLVT copy fails the cell mix"; \
	else \
	  echo "self-test failed: exit $$status on the all-SLVT copy"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

OWN_OUTLINE = python3 $(OWN_PROJECT)/scripts/outline.py --lef $(OWN_LEFS) \
  --config $(OWN_PROJECT)/flow/config.mk --aspect $(OWN_ASPECT) --start $(OWN_START)

outline:
	@$(call own_copy,$(OWN_LAYOUT))
	$(OWN_OUTLINE) --def $(call own_input,$(OWN_LAYOUT)) --max-utilization $(OWN_MAX_UTILIZATION) \
	  > $(OWN_DIR)/outline.log 2>&1; $(call own_report,$(OWN_DIR)/outline.log,^,OUTLINE)

# A bound of 30% lies below any legal placement of this netlist.
outline-selftest:
	@$(call own_copy,$(OWN_LAYOUT))
	$(OWN_OUTLINE) --def $(call own_input,$(OWN_LAYOUT)) --max-utilization 30 \
	  > $(OWN_DIR)/bad_outline.log 2>&1; status=$$?; cat $(OWN_DIR)/bad_outline.log; \
	if [ $$status -ne 0 ] && grep -q '^Utilization .*: FAIL$$' $(OWN_DIR)/bad_outline.log; then \
	  echo "self-test passed: a 30% bound fails the outline"; \
	else \
	  echo "self-test failed: exit $$status with a 30% bound"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

OWN_CLOCK = env -u PBS_TEST_INPUTS_FREE CLOCK_LEFS="$(OWN_LEFS)" CLOCK_LIBS="$(OWN_SS_LIBS)" \
  CLOCK_DEF=$(call own_input,$(OWN_TREE_DEF)) CLOCK_SPEF=$(call own_input,$(OWN_TREE_SPEF)) \
  CLOCK_SDC=$(OWN_PROJECT)/constraints/pbs_shredder_func.sdc CLOCK_RC=$(OWN_KIT)/setRC.tcl \
  CLOCK_CHECKED=clk_core
OWN_CLOCK_RUN = $(OPENROAD) -no_init -no_splash -threads 4 -exit $(OWN_PROJECT)/scripts/clock_tree.tcl

clock-tree:
	@$(call own_copy,$(OWN_TREE_DEF) $(OWN_TREE_SPEF))
	$(OWN_CLOCK) CLOCK_MAX_SKEW=$(OWN_MAX_SKEW) CLOCK_MAX_INSERTION=$(OWN_MAX_INSERTION) \
	  CLOCK_MAX_GATE_OFFSET=$(OWN_MAX_GATE_OFFSET) CLOCK_MACRO_WINDOWS="$(OWN_MACRO_WINDOWS)" \
	  $(OWN_CLOCK_RUN) > $(OWN_DIR)/clock_tree.log 2>&1; \
	$(call own_report,$(OWN_DIR)/clock_tree.log,^Clock tree of,CLOCK_TREE)

# The same tree must pass under limits that nothing misses, and fail on the
# buffer halves alone, with all eight pins listed, once their window lies
# below every lead.
OWN_LOOSE_WINDOWS = fakeram7_64x256 -1000 1000 fakeram7_64x28 -1000 1000 fakeregfile_128x64 -1000 1000
OWN_NARROW_WINDOWS = $(subst fakeram7_64x256 -1000 1000,fakeram7_64x256 -1000 -999,$(OWN_LOOSE_WINDOWS))

clock-tree-selftest:
	@$(call own_copy,$(OWN_TREE_DEF) $(OWN_TREE_SPEF))
	$(OWN_CLOCK) CLOCK_MAX_SKEW=100000 CLOCK_MAX_INSERTION=100000 CLOCK_MAX_GATE_OFFSET=100000 \
	  CLOCK_MACRO_WINDOWS="$(OWN_LOOSE_WINDOWS)" \
	  $(OWN_CLOCK_RUN) > $(OWN_DIR)/loose_clock_tree.log 2>&1; loose=$$?; \
	$(OWN_CLOCK) CLOCK_MAX_SKEW=100000 CLOCK_MAX_INSERTION=100000 CLOCK_MAX_GATE_OFFSET=100000 \
	  CLOCK_MACRO_WINDOWS="$(OWN_NARROW_WINDOWS)" \
	  $(OWN_CLOCK_RUN) > $(OWN_DIR)/bad_clock_tree.log 2>&1; narrow=$$?; \
	sed -n '/^Figure/,$$p' $(OWN_DIR)/bad_clock_tree.log; \
	failed=$$(grep -a 'FAIL$$' $(OWN_DIR)/bad_clock_tree.log | grep -v '^CLOCK_TREE' | \
	  sed 's/  .*//' | tr '\n' '|'); \
	if [ $$loose -eq 0 ] && [ $$narrow -ne 0 ] && \
	   [ "$$failed" = "clk_core lead fakeram7_64x256, largest|" ] && \
	   [ $$(grep -a -c '^  .*u_half[01]\.u_ram/clk .* -1000 to -999$$' $(OWN_DIR)/bad_clock_tree.log) -eq 8 ]; then \
	  echo "self-test passed: loose limits pass, a window below every lead fails on the buffer halves alone"; \
	else \
	  echo "self-test failed: exit $$loose with loose limits, $$narrow with a narrow window, failed: $$failed"; exit 1; \
	fi

# A copy in which the buffer behind the framer clock gate
# u_framer.clockgate$_134 stands at the far corner of the die, so that the
# gate's registers are clocked through two long wires, must fail on the gate
# offset alone, with that gate listed. The copy's parasitics are estimated,
# because the extracted ones belong to the old place.
OWN_OFFSET_GATE   = u_framer.clockgate$$_134
OWN_OFFSET_CORNER = 300000 190000

clock-tree-offset-selftest:
	@$(call own_copy,$(OWN_TREE_DEF))
	buffer=$$(grep -a -m1 ' ( $(OWN_OFFSET_GATE) GCLK ) ' $(call own_input,$(OWN_TREE_DEF)) | \
	  grep -o '( [^ ]* A )' | head -n 1 | cut -d ' ' -f 2); \
	[ -n "$$buffer" ] && sed -e "s/^\(    - $$buffer .*+ PLACED ( \)[0-9]* [0-9]* /\1$(OWN_OFFSET_CORNER) /" \
	  $(call own_input,$(OWN_TREE_DEF)) > $(OWN_DIR)/bad_offset.def && \
	grep -q "^    - $$buffer .*+ PLACED ( $(OWN_OFFSET_CORNER) )" $(OWN_DIR)/bad_offset.def
	$(OWN_CLOCK) CLOCK_DEF=$(OWN_DIR)/bad_offset.def CLOCK_SPEF= CLOCK_MAX_SKEW=100000 \
	  CLOCK_MAX_INSERTION=100000 CLOCK_MAX_GATE_OFFSET=$(OWN_MAX_GATE_OFFSET) \
	  CLOCK_MACRO_WINDOWS="$(OWN_LOOSE_WINDOWS)" \
	  $(OWN_CLOCK_RUN) > $(OWN_DIR)/bad_offset.log 2>&1; status=$$?; \
	sed -n '/^Figure/,$$p' $(OWN_DIR)/bad_offset.log; \
	failed=$$(grep -a 'FAIL$$' $(OWN_DIR)/bad_offset.log | grep -v '^CLOCK_TREE' | \
	  sed 's/  .*//' | tr '\n' '|'); \
	if [ $$status -ne 0 ] && [ "$$failed" = "clk_core gate offset, largest|" ] && \
	   grep -a -q '^  $(OWN_OFFSET_GATE) ' $(OWN_DIR)/bad_offset.log; then \
	  echo "self-test passed: a gate whose buffer stands far off fails on the gate offset alone"; \
	else \
	  echo "self-test failed: exit $$status, failed: $$failed"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Routed layout
# ----------------------------------------------------------------------------

# Without the flow's parasitics the layout is extracted once, in the func
# run, and the shift run reads that extraction.
OWN_ROUTE_EXTRACTED = $(OWN_DIR)/route.spef
OWN_ROUTE = env -u PBS_TEST_INPUTS_FREE ROUTE_LEFS="$(OWN_LEFS)" \
  ROUTE_SS_LIBS="$(OWN_SS_LIBS)" ROUTE_FF_LIBS="$(OWN_FF_LIBS)" ROUTE_PENDING=$(OWN_PENDING) \
  ROUTE_RCX_RULES=$(OWN_KIT)/rcx_patterns.rules
OWN_ROUTE_THREADS ?= 4
OWN_ROUTE_RUN = $(OPENROAD) -no_init -no_splash -threads $(OWN_ROUTE_THREADS) \
  -exit $(OWN_PROJECT)/scripts/check_route.tcl
OWN_ROUTE_GRT = ROUTE_GRT_OVERFLOW='$(FLOW_GRT_OVERFLOW_LINES)'

# The log of the last global route, whose overflow the check reads
OWN_GRT_LOG ?= 5_1_grt.log
OWN_ROUTE_SPEF_USED = $(if $(OWN_ROUTE_SPEF),$(call own_input,$(OWN_ROUTE_SPEF)),$(OWN_ROUTE_EXTRACTED))

check-route:
	@$(call own_copy,$(OWN_ROUTE_DEF) $(OWN_ROUTE_SPEF) $(OWN_ROUTE_DRC))
	@mkdir -p $(OWN_DIR)/inputs/logs; rm -f $(OWN_DIR)/inputs/logs/* $(OWN_ROUTE_EXTRACTED); \
	  cp $(OWN_LOGS)/*.log $(OWN_DIR)/inputs/logs/ 2>/dev/null || true
	$(OWN_ROUTE) ROUTE_DEF=$(call own_input,$(OWN_ROUTE_DEF)) ROUTE_MODE=func ROUTE_LAYOUT=1 \
	  ROUTE_SDC=$(OWN_PROJECT)/constraints/pbs_shredder_func.sdc \
	  ROUTE_SPEF=$(call own_input,$(OWN_ROUTE_SPEF)) ROUTE_SPEF_OUT=$(OWN_ROUTE_EXTRACTED) \
	  ROUTE_DRC=$(call own_input,$(OWN_ROUTE_DRC)) \
	  ROUTE_FLOW_LOGS="$$(ls $(OWN_DIR)/inputs/logs/*.log 2>/dev/null | tr '\n' ' ')" \
	  $(OWN_ROUTE_GRT) ROUTE_GRT_LOG=$(OWN_DIR)/inputs/logs/$(OWN_GRT_LOG) \
	  $(OWN_ROUTE_RUN) > $(OWN_DIR)/check_route_func.log 2>&1; \
	$(call own_report,$(OWN_DIR)/check_route_func.log,^Routed layout check,CHECK_ROUTE); func=$$?; \
	$(OWN_ROUTE) ROUTE_DEF=$(call own_input,$(OWN_ROUTE_DEF)) ROUTE_MODE=shift ROUTE_LAYOUT=0 \
	  ROUTE_SDC=$(OWN_PROJECT)/constraints/pbs_shredder_shift.sdc ROUTE_SPEF=$(OWN_ROUTE_SPEF_USED) \
	  $(OWN_ROUTE_RUN) > $(OWN_DIR)/check_route_shift.log 2>&1; \
	$(call own_report,$(OWN_DIR)/check_route_shift.log,^Routed layout check,CHECK_ROUTE); shift=$$?; \
	[ $$func -eq 0 ] && [ $$shift -eq 0 ]

# A copy with a record buffer turned to R90, a func SDC with two port names
# misspelt and a global-route log that ends over capacity must fail on the
# macros, the SDC objects, the unconstrained output and the overflow, whatever
# else the layout fails. The overflow must fail on a count that was read.
OWN_ROUTE_MUST_FAIL = macros sdc_objects unconstrained global_route_overflow

check-route-selftest:
	@$(call own_copy,$(OWN_ROUTE_DEF) $(OWN_ROUTE_SPEF) $(OWN_ROUTE_DRC))
	sed -e '0,/^\( *- [^ ]* fakeram7_64x256 + [A-Z]* ( [0-9]* [0-9]* )\) [A-Z]* /s//\1 W /' \
	  $(call own_input,$(OWN_ROUTE_DEF)) > $(OWN_DIR)/bad_route.def
	sed -e 's/get_ports tuple_ready\]/get_ports tuple_readyy]/' \
	  -e 's/get_ports {tuple_data\[\*\] tuple_valid}/get_ports {tuple_data[*] tuple_validd}/' \
	  $(OWN_PROJECT)/constraints/pbs_shredder_func.sdc > $(OWN_DIR)/bad_route.sdc
	cp $(OWN_LOGS)/5_1_grt.log $(OWN_DIR)/bad_grt.log
	echo '$(FLOW_GRT_OVERFLOW_SAMPLE)' >> $(OWN_DIR)/bad_grt.log
	$(OWN_ROUTE) ROUTE_DEF=$(OWN_DIR)/bad_route.def ROUTE_MODE=func ROUTE_LAYOUT=1 \
	  ROUTE_SDC=$(OWN_DIR)/bad_route.sdc ROUTE_SPEF=$(wildcard $(OWN_ROUTE_SPEF_USED)) \
	  ROUTE_DRC=$(call own_input,$(OWN_ROUTE_DRC)) \
	  ROUTE_FLOW_LOGS="$$(ls $(OWN_DIR)/inputs/logs/*.log 2>/dev/null | tr '\n' ' ')" \
	  $(OWN_ROUTE_GRT) ROUTE_GRT_LOG=$(OWN_DIR)/bad_grt.log \
	  $(OWN_ROUTE_RUN) > $(OWN_DIR)/bad_route.log 2>&1; status=$$?; \
	grep -a -E '^(PASS|FAIL|OPEN) |^CHECK_ROUTE' $(OWN_DIR)/bad_route.log; ok=1; \
	[ $$status -ne 0 ] || ok=0; \
	for item in $(OWN_ROUTE_MUST_FAIL); do grep -a -q "^FAIL  $$item " $(OWN_DIR)/bad_route.log || ok=0; done; \
	grep -a -q '^FAIL  global_route_overflow  [1-9][0-9]* tracks over' $(OWN_DIR)/bad_route.log || ok=0; \
	if [ $$ok -eq 1 ]; then \
	  echo "self-test passed: the damaged copy fails on $(OWN_ROUTE_MUST_FAIL)"; \
	else \
	  echo "self-test failed: exit $$status, some of $(OWN_ROUTE_MUST_FAIL) not failed"; exit 1; \
	fi

own-checks-selftest: cell-mix-selftest outline-selftest clock-tree-selftest clock-tree-offset-selftest \
  check-route-selftest
