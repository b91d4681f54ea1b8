# ============================================================================
# eco_layout.mk
# Own checks of the ECO layout
# ============================================================================

ECO_LAYOUT_WORK    := build/eco/flow
ECO_LAYOUT_RESULTS := $(ECO_LAYOUT_WORK)/results/asap7/pbs_shredder/eco
ECO_LAYOUT_REPORTS := $(ECO_LAYOUT_WORK)/reports/asap7/pbs_shredder/eco
ECO_LAYOUT_LOGS    := $(ECO_LAYOUT_WORK)/logs/asap7/pbs_shredder/eco
ECO_CHECKS         := build/eco/checks
ECO_CHANGE_LIMIT   ?= 300

# The released files that the ECO started from are the copies in its own
# results, so a release rebuilt since then changes nothing here. The ECO's
# last global route is the incremental one at the end of its repair.
ECO_LAYOUT_OWN = OWN_FLOW=$(CURDIR)/$(ECO_LAYOUT_WORK) OWN_RESULTS=$(CURDIR)/$(ECO_LAYOUT_RESULTS) \
  OWN_REPORTS=$(CURDIR)/$(ECO_LAYOUT_REPORTS) OWN_LOGS=$(CURDIR)/$(ECO_LAYOUT_LOGS) \
  OWN_DIR=$(CURDIR)/$(ECO_CHECKS)/own OWN_ROUTE_DRC=$(CURDIR)/$(ECO_LAYOUT_REPORTS)/eco_4_repair_drc.rpt \
  OWN_GRT_LOG=eco_4_repair.log

ECO_REGION = python3 scripts/eco_region.py --lib $(OWN_SS_LIBS) --limit $(ECO_CHANGE_LIMIT) \
  --released-def $(ECO_LAYOUT_RESULTS)/eco_0_start.def --released-netlist $(ECO_LAYOUT_RESULTS)/eco_0_start.v \
  --eco-netlist $(ECO_LAYOUT_RESULTS)/eco_4_repair.v

.PHONY: eco eco-own-scripts eco-region eco-region-selftest eco-region-selftest-moved \
        eco-region-selftest-rewired eco-region-selftest-clock eco-scan-shift eco-reset-netlist \
        eco-clock-tree eco-cell-mix eco-check-route

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------

# From the released routed layout in build/flow, which make route leaves
eco: eco-src
	$(MAKE) eco-layout

# ----------------------------------------------------------------------------
# Changed cells
# ----------------------------------------------------------------------------

eco-region:
	mkdir -p $(ECO_CHECKS)
	$(ECO_REGION) --eco-def $(ECO_LAYOUT_RESULTS)/6_final.def > $(ECO_CHECKS)/region.log 2>&1; \
	  status=$$?; cat $(ECO_CHECKS)/region.log; \
	  [ $$status -eq 0 ] && tail -n 1 $(ECO_CHECKS)/region.log | grep -qx 'ECO_REGION PASS'

# A lane cell moved by one site in a copy of the ECO layout must fail the
# module item, and name that cell.
ECO_REGION_BAD_CELL = $(shell grep -m 1 -o '^ *- gen_lane\\\[1\\\]\.u_lane\.[^ $$]* [^ ]*_ASAP7_75t_[A-Z]* + PLACED' \
  $(ECO_LAYOUT_RESULTS)/6_final.def | awk '{print $$2}')

eco-region-selftest: eco-region-selftest-moved eco-region-selftest-rewired eco-region-selftest-clock

eco-region-selftest-moved:
	mkdir -p $(ECO_CHECKS)
	@test -n '$(ECO_REGION_BAD_CELL)' || { echo "no lane cell in $(ECO_LAYOUT_RESULTS)/6_final.def"; exit 1; }
	cell='$(ECO_REGION_BAD_CELL)' awk '$$1 == "-" && $$2 == ENVIRON["cell"] && !done { \
	  for (i = 1; i <= NF; i++) if ($$i == "PLACED") { $$(i + 2) += 54; done = 1 } } { print }' \
	  $(ECO_LAYOUT_RESULTS)/6_final.def > $(ECO_CHECKS)/bad_region.def
	$(ECO_REGION) --eco-def $(ECO_CHECKS)/bad_region.def > $(ECO_CHECKS)/bad_region.log 2>&1; \
	  status=$$?; cat $(ECO_CHECKS)/bad_region.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL  module' $(ECO_CHECKS)/bad_region.log && \
	     grep -qF 'outside: moved $(subst \,,$(ECO_REGION_BAD_CELL)) ' $(ECO_CHECKS)/bad_region.log; then \
	    echo "self-test passed: the moved lane cell fails the module item"; \
	  else \
	    echo "self-test failed: exit $$status on the copy with a moved lane cell"; exit 1; \
	  fi

# ----------------------------------------------------------------------------
# Own scripts on the ECO layout
# ----------------------------------------------------------------------------

eco-scan-shift:
	$(MAKE) --no-print-directory scan-shift SCAN_DIR=$(CURDIR)/build/eco/scansim \
	  SCAN_RESULTS=$(CURDIR)/$(ECO_LAYOUT_RESULTS) SCAN_CHAINS=$(CURDIR)/$(ECO_LAYOUT_WORK)/scan_chains.txt \
	  SCAN_DEF=$(CURDIR)/$(ECO_LAYOUT_RESULTS)/6_final.def

eco-reset-netlist:
	$(MAKE) --no-print-directory reset-xcheck-netlist RESET_DIR=$(CURDIR)/build/eco/reset \
	  RESET_NETLIST=$(CURDIR)/$(ECO_LAYOUT_RESULTS)/6_final.v

eco-clock-tree:
	$(MAKE) --no-print-directory clock-tree $(ECO_LAYOUT_OWN)

eco-cell-mix:
	$(MAKE) --no-print-directory cell-mix $(ECO_LAYOUT_OWN)

eco-check-route:
	$(MAKE) --no-print-directory check-route $(ECO_LAYOUT_OWN)

# Each script runs, and the target fails if any of them failed.
ECO_OWN_SCRIPTS = eco-scan-shift eco-reset-netlist eco-clock-tree eco-cell-mix eco-check-route \
  eco-region eco-equiv

eco-own-scripts:
	status=0; for target in $(ECO_OWN_SCRIPTS); do \
	  echo "== $$target"; $(MAKE) --no-print-directory $$target || { status=1; echo "== $$target FAILED"; }; \
	done; exit $$status

# The D pin of a lane register joined to its own output, in a copy of the
# repaired netlist, must fail the module item and name that register.
eco-region-selftest-rewired:
	mkdir -p $(ECO_CHECKS)
	rm -f $(ECO_CHECKS)/bad_wiring.cell
	awk '!done && $$1 ~ /^SDFH/ && $$2 ~ /^\\gen_lane\[1\]\.u_lane\./ { cell = $$2; inside = 1; output = "" } \
	  inside && match($$0, /\.QN\([^)]*\)/) { output = substr($$0, RSTART + 4, RLENGTH - 5) } \
	  inside && output != "" && /\.D\(/ { sub(/\.D\([^)]*\)/, ".D(" output ")"); done = 1; inside = 0; \
	    sub(/^\\/, "", cell); print cell > "$(ECO_CHECKS)/bad_wiring.cell" } { print }' \
	  $(ECO_LAYOUT_RESULTS)/eco_4_repair.v > $(ECO_CHECKS)/bad_wiring.v
	@test -s $(ECO_CHECKS)/bad_wiring.cell || { echo "no lane register in $(ECO_LAYOUT_RESULTS)/eco_4_repair.v"; exit 1; }
	$(ECO_REGION) --eco-def $(ECO_LAYOUT_RESULTS)/6_final.def --eco-netlist $(ECO_CHECKS)/bad_wiring.v \
	  > $(ECO_CHECKS)/bad_wiring.log 2>&1; \
	  status=$$?; cat $(ECO_CHECKS)/bad_wiring.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL  module' $(ECO_CHECKS)/bad_wiring.log && \
	     grep -qF "outside: rewired $$(cat $(ECO_CHECKS)/bad_wiring.cell) " $(ECO_CHECKS)/bad_wiring.log; then \
	    echo "self-test passed: the rewired lane register fails the module item"; \
	  else \
	    echo "self-test failed: exit $$status on the copy with a rewired lane register"; exit 1; \
	  fi

# A buffer in front of a framer register's clock pin, in copies of the
# repaired netlist and layout, must fail the clock item and name that buffer.
eco-region-selftest-clock:
	mkdir -p $(ECO_CHECKS)
	python3 scripts/make_bad_clock.py $(ECO_LAYOUT_RESULTS)/eco_4_repair.v $(ECO_LAYOUT_RESULTS)/6_final.def \
	  $(ECO_CHECKS)/bad_clock.v $(ECO_CHECKS)/bad_clock.def > $(ECO_CHECKS)/bad_clock.cell
	$(ECO_REGION) --eco-def $(ECO_CHECKS)/bad_clock.def --eco-netlist $(ECO_CHECKS)/bad_clock.v \
	  > $(ECO_CHECKS)/bad_clock.log 2>&1; \
	  status=$$?; cat $(ECO_CHECKS)/bad_clock.log; \
	  if [ $$status -ne 0 ] && grep -q '^FAIL  clock' $(ECO_CHECKS)/bad_clock.log && \
	     grep -q '^clock: u_framer.eco_selftest_clock (' $(ECO_CHECKS)/bad_clock.log; then \
	    echo "self-test passed: the buffer at $$(cat $(ECO_CHECKS)/bad_clock.cell)/CLK fails the clock item"; \
	  else \
	    echo "self-test failed: exit $$status on the copy with a framer clock buffer"; exit 1; \
	  fi
