# ============================================================================
# Makefile
# Build, test and sign-off targets of Alliston-PBS
# ============================================================================

SHELL := /bin/bash

export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk

SIGNOFF_CONFIG     := signoff/pbs_shredder.toml
ECO_SIGNOFF_CONFIG := signoff/pbs_shredder_eco.toml
SIGNOFF_JOBS       ?= 4

.PHONY: help ci check-route-ci cases cases-check bench coverage reset-ports reset-ports-selftest \
        ref-lane-bench mutant-kill mutant-kill-lane-ref-skip-rows mutant-kill-config-ctrl-read edited-benches \
        synth place route \
        sequence-flops sequence-flops-selftest \
        early check-floorplan model signoff signoff-runs signoff-released released-record released-release signoff-eco \
        eco-record eco-release own-scripts-released own-scripts-eco own-scripts-status release own-scripts views views-release views-eco views-released-built views-eco-built \
        check-views check-views-release check-views-eco check-views-selftest picture clean

help:
	@echo "ci            what continuous integration runs"
	@echo "cases         regenerate tests/cases from the reference model"
	@echo "bench         lock, design and bench checks with mutants"
	@echo "mutant-equiv  proofs that the two surviving mutants change no output"
	@echo "mutant-equiv-selftest  the same proofs on two mutants that change outputs"
	@echo "mutant-pdr    model check of the same two survivors"
	@echo "mutant-pdr-selftest  the model check on the two mutants that change outputs"
	@echo "bank-invariant  bench runs with the reorder bank's write invariant, released and survivor 10"
	@echo "bank-invariant-selftest  the same invariant on a low register file that is never written"
	@echo "lane-trace    routed lanes against the reference lane, cycle by cycle"
	@echo "ref-lane-bench  every bench run with the reference lane in place of the lane"
	@echo "mutant-kill   edits of tests/cases/mutants that named bench runs must fail"
	@echo "lane-trace-eco  the same on the ECO netlist (LANE_TRACE_ECO_NETLIST)"
	@echo "reset-ports   transfers at the edge where each port's logic enters reset"
	@echo "reset-ports-selftest  the reset bound on a copy with a late tready reset"
	@echo "synth         netlist in build/synth"
	@echo "place         layout flow to detailed placement"
	@echo "route         layout flow through detailed routing, fill and GDS"
	@echo "views         hand-off views of both revisions"
	@echo "early         early sign-off on the placed layout"
	@echo "check-floorplan  floorplan and scan rules, with the bad-input test"
	@echo "model         protocol models (outside CI)"
	@echo "signoff       both revisions built, signed off, recorded, signed off under the release bars,"
	@echo "              and checked by the own scripts"
	@echo "release       both revisions under the release bars alone"
	@echo "eco           ECO stage on the routed layout of make route"
	@echo "eco-own-scripts  own scripts, region check and equivalence on the ECO layout"

# ----------------------------------------------------------------------------
# Tool includes
# ----------------------------------------------------------------------------

include tools/synth.mk
include tools/flow.mk
include tools/reset_sim.mk
include tools/equiv.mk
include tools/mutant_equiv.mk
include tools/views.mk
include tools/lane_trace.mk
include scripts/check_floorplan.mk
include scripts/scan_shift.mk
include scripts/lane_trace.mk
include scripts/own_checks.mk
include scripts/sdc_read.mk
include eco/eco.mk
include tools/eco.mk
include eco/eco_layout.mk

# ----------------------------------------------------------------------------
# Test cases
# ----------------------------------------------------------------------------

cases:
	python3 model/gen_cases.py

cases-check:
	rm -rf build/cases-check
	mkdir -p build/cases-check
	python3 model/gen_cases.py --out build/cases-check
	diff -r --exclude=mutants --exclude=eco tests/cases build/cases-check

# ----------------------------------------------------------------------------
# Function checks
# ----------------------------------------------------------------------------

bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only lock,design,bench,mutants \
	  --out build/signoff/function

coverage:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --only coverage \
	  --out build/signoff/coverage

# The reset port run: every port is offered a transfer in the first cycle in
# which the logic behind it is in reset, and the run fails if one completes.
# A failure passes as open only while tb/pending lists reset_ports.
BENCH_RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
RESET_DIR := build/reset_ports
# The bench runs of the design description, spaces inside a run as commas
BENCH_RUNS := $(shell python3 -c "import json; print(' '.join(a.replace(' ', ',') for a in json.load(open('design.json'))['bench']['plusargs']))")
# Built at -O1 in split files, as sign-off builds the bench
VERILATE_BENCH = verilator --binary --timing -j 3 --timescale 1ns/1ps -Wno-fatal -Wno-lint \
  -Wno-style --x-initial unique --x-assign unique --top-module pbs_shredder_tb \
  --output-groups 3 --output-split-cfuncs 1000 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1"

reset-ports:
	rm -rf $(RESET_DIR)/clean
	mkdir -p $(RESET_DIR)
	$(VERILATE_BENCH) --Mdir $(RESET_DIR)/clean tb/models/*.sv $(BENCH_RTL) \
	  tb/pbs_shredder_tb.sv > $(RESET_DIR)/clean.log 2>&1
	$(RESET_DIR)/clean/Vpbs_shredder_tb +test=reset_ports +period_ns=0.7407 \
	  > $(RESET_DIR)/run.log 2>&1; grep -e '^  ' -e '^BENCH' $(RESET_DIR)/run.log; \
	  if grep -qx 'BENCH PASS' $(RESET_DIR)/run.log; then \
	    ! grep -qs '^reset_ports' tb/pending || { echo "reset_ports passes: remove its row from tb/pending"; exit 1; }; \
	  elif grep -q '^BENCH FAIL .* transfers completed with the logic behind the port in reset' $(RESET_DIR)/run.log \
	    && grep -qs '^reset_ports' tb/pending; then \
	    echo "reset_ports OPEN: listed in tb/pending"; \
	  else \
	    echo "reset_ports FAIL"; exit 1; \
	  fi

# A copy of the RTL whose s_axis_tready closes one cycle late, with the input
# unit's reset, must fail the bench's bound on that port in the reset_min run.
reset-ports-selftest:
	rm -rf $(RESET_DIR)/late_rtl $(RESET_DIR)/late
	mkdir -p $(RESET_DIR)/late_rtl
	cp rtl/*.sv $(RESET_DIR)/late_rtl/
	sed -i -z "s/    if (port_rst)\n      s_axis_tready <= 1'b0;/    if (port_rst \&\& rst)\n      s_axis_tready <= 1'b0;/" \
	  $(RESET_DIR)/late_rtl/pbs_input.sv
	! diff -q rtl/pbs_input.sv $(RESET_DIR)/late_rtl/pbs_input.sv > /dev/null
	$(VERILATE_BENCH) --Mdir $(RESET_DIR)/late tb/models/*.sv \
	  $(subst rtl/,$(RESET_DIR)/late_rtl/,$(BENCH_RTL)) tb/pbs_shredder_tb.sv > $(RESET_DIR)/late.log 2>&1
	$(RESET_DIR)/late/Vpbs_shredder_tb +test=reset_min +seed=1 +period_ns=0.7407 \
	  > $(RESET_DIR)/late_run.log 2>&1; grep '^BENCH' $(RESET_DIR)/late_run.log; \
	  if grep -q '^BENCH FAIL s_axis_tready is not 0 from cycle 3 of a core reset' $(RESET_DIR)/late_run.log; then \
	    echo "self-test passed: the late tready reset fails the bound"; \
	  else \
	    echo "self-test failed: the late tready reset passes the bench"; exit 1; \
	  fi

# ----------------------------------------------------------------------------
# Reference lane bench and edits with a killing run
# ----------------------------------------------------------------------------

# make ref-lane-bench builds the bench with a copy of rtl/pbs_lane_ref.sv,
# renamed to pbs_lane, in place of rtl/pbs_lane.sv, so that the reference
# lane takes every lane position, and every bench run must pass. make
# mutant-kill applies each edit listed in it to a copy of the RTL and runs
# the bench runs named with the edit, each of which must end in BENCH FAIL
# with the message given. The reference lane's edit is built as under
# ref-lane-bench, so that edit is also the bad input of ref-lane-bench.
EDIT_DIR := build/edited_bench

# $(1) folder, $(2) edit or empty, $(3) RTL file it edits, $(4) non-empty to
# put the reference lane in place of the lane
define edited_bench_build
	rm -rf $(EDIT_DIR)/$(1)
	mkdir -p $(EDIT_DIR)/$(1)/rtl
	cp rtl/*.sv $(EDIT_DIR)/$(1)/rtl/
	$(if $(2),sed -i -f $(BANK_MUTANTS)/$(2).sed $(EDIT_DIR)/$(1)/rtl/$(3))
	$(if $(2),! cmp -s rtl/$(3) $(EDIT_DIR)/$(1)/rtl/$(3))
	$(if $(4),sed 's/^module pbs_lane_ref$$/module pbs_lane/' $(EDIT_DIR)/$(1)/rtl/pbs_lane_ref.sv \
	  > $(EDIT_DIR)/$(1)/rtl/pbs_lane.sv)
	$(if $(4),grep -q '^module pbs_lane$$' $(EDIT_DIR)/$(1)/rtl/pbs_lane.sv)
	$(VERILATE_BENCH) --Mdir $(EDIT_DIR)/$(1)/obj tb/models/*.sv \
	  $(subst rtl/,$(EDIT_DIR)/$(1)/rtl/,$(BENCH_RTL)) tb/pbs_shredder_tb.sv \
	  > $(EDIT_DIR)/$(1).build.log 2>&1 || { tail -n 20 $(EDIT_DIR)/$(1).build.log; exit 1; }
endef

# $(1) folder, $(2) run with commas, $(3) message after BENCH FAIL
define edited_bench_fails
	log=$(EDIT_DIR)/$(1)/$(subst $(comma),_,$(subst =,_,$(subst +,,$(2)))).log; \
	timeout 600 $(EDIT_DIR)/$(1)/obj/Vpbs_shredder_tb $(subst $(comma), ,$(2)) +period_ns=0.7407 \
	  > $$log 2>&1; status=$$?; \
	echo "$(1) $(subst $(comma), ,$(2)): exit $$status, $$(grep -a -m 1 '^BENCH' $$log)"; \
	if [ $$status -ne 124 ] && grep -a -q '^BENCH FAIL .*$(3)' $$log; then \
	  echo "killed: $(1) fails $(subst $(comma), ,$(2))"; \
	else \
	  echo "mutant-kill failed: $(1) does not fail $(subst $(comma), ,$(2)) with '$(3)'"; exit 1; \
	fi
endef

comma := ,

ref-lane-bench:
	$(call edited_bench_build,ref_lane,,,ref)
	set -e; for run in $(BENCH_RUNS); do \
	  log=$(EDIT_DIR)/ref_lane/$${run//[+=,]/_}.log; \
	  timeout 600 $(EDIT_DIR)/ref_lane/obj/Vpbs_shredder_tb $${run//,/ } +period_ns=0.7407 > $$log 2>&1 \
	    && status=0 || status=$$?; \
	  echo "ref_lane $${run//,/ }: exit $$status, $$(grep -a -m 1 '^BENCH' $$log)"; \
	  [ $$status -eq 0 ] && grep -a -q '^BENCH PASS$$' $$log && ! grep -a -q '%Error' $$log || \
	    { echo "ref-lane-bench failed: $${run//,/ }"; exit 1; }; \
	done
	@echo "ref-lane-bench passed: every bench run with pbs_lane_ref in each lane position"

mutant-kill: mutant-kill-lane-ref-skip-rows mutant-kill-config-ctrl-read
	@echo "mutant-kill passed: every listed edit fails its named runs"

mutant-kill-lane-ref-skip-rows:
	$(call edited_bench_build,lane_ref_skip_rows,lane_ref_skip_rows,pbs_lane_ref.sv,ref)
	@$(call edited_bench_fails,lane_ref_skip_rows,+test=records,group [0-9]* record [0-9]* slot [0-9]* differs from the model)
	@$(call edited_bench_fails,lane_ref_skip_rows,+test=errors,group [0-9]* record [0-9]* slot [0-9]* differs from the model)

mutant-kill-config-ctrl-read:
	$(call edited_bench_build,config_ctrl_read,config_ctrl_read,pbs_config.sv,)
	@$(call edited_bench_fails,config_ctrl_read,+test=status,CTRL reads 00000000 in an idle load window)
	@$(call edited_bench_fails,config_ctrl_read,+test=schema,CTRL reads 00000000 in an open load window)

# Both at once, three bench builds side by side, for CI
edited-benches:
	@$(MAKE) --no-print-directory -j 3 -Otarget ref-lane-bench mutant-kill

# ----------------------------------------------------------------------------
# Reorder bank invariant
# ----------------------------------------------------------------------------

# Survivor 10 holds the write enable of group 1's low register file at 1.
# With write_valid low the bank's write address and data still name the slot
# of the last write and its word, so the extra writes store the word that the
# slot holds, and a read takes only a live slot written in an earlier cycle.
# tb/reorder_bank_checks.sv asserts both in every group. Every bench run must
# pass with them on the released RTL and on the survivor. The self-test
# copies, one whose low file is never written and one that reads a slot
# ahead, must each break its own check.
BANK_DIR     := build/bank_invariant
BANK_MUTANTS := tests/cases/mutants
BANK_RUNS    := $(BENCH_RUNS)

.PHONY: bank-invariant bank-invariant-selftest

# Copy of the RTL with an optional sed edit of one file, and its bench
define bank_build
	rm -rf $(BANK_DIR)/$(1)
	mkdir -p $(BANK_DIR)/$(1)/rtl
	cp rtl/*.sv $(BANK_DIR)/$(1)/rtl/
	$(if $(2),sed -i -f $(BANK_MUTANTS)/$(2).sed $(BANK_DIR)/$(1)/rtl/$(3))
	$(if $(2),! cmp -s rtl/$(3) $(BANK_DIR)/$(1)/rtl/$(3))
	$(VERILATE_BENCH) --Mdir $(BANK_DIR)/$(1)/obj tb/models/*.sv \
	  $(subst rtl/,$(BANK_DIR)/$(1)/rtl/,$(BENCH_RTL)) tb/reorder_bank_checks.sv tb/pbs_shredder_tb.sv \
	  > $(BANK_DIR)/$(1).build.log 2>&1 || { tail -n 20 $(BANK_DIR)/$(1).build.log; exit 1; }
endef

define bank_runs
	set -e; for run in $(BANK_RUNS); do \
	  log=$(BANK_DIR)/$(1)/$${run//[+=,]/_}.log; \
	  timeout 600 $(BANK_DIR)/$(1)/obj/Vpbs_shredder_tb $${run//,/ } +period_ns=0.7407 > $$log 2>&1 || true; \
	  counts=$$(awk '/^BANK /{live += $$8; reads += $$13} END {print live + 0, "write checks on a live slot,", reads + 0, "reads"}' $$log); \
	  echo "$(1) $${run//,/ }: $$(grep -a -m 1 '^BENCH' $$log), $$counts checked"; \
	  grep -a -q '^BENCH PASS' $$log && ! grep -a -q '%Error' $$log && grep -a -q '^BANK ' $$log || \
	    { grep -a -m 3 -e '%Error' -e '^BENCH FAIL' $$log; echo "bank-invariant failed: $(1), $${run//,/ }"; exit 1; }; \
	done
endef

define bank_expect_error
	timeout 600 $(BANK_DIR)/$(1)/obj/Vpbs_shredder_tb +test=workload +period_ns=0.7407 \
	  > $(BANK_DIR)/$(1)/workload.log 2>&1 || true
	grep -a -m 1 '%Error' $(BANK_DIR)/$(1)/workload.log || true
	if grep -a -q '%Error: .* $(2)' $(BANK_DIR)/$(1)/workload.log; then \
	  echo "self-test passed: $(1) breaks '$(2)'"; \
	else \
	  echo "self-test failed: $(1) does not break '$(2)'"; exit 1; \
	fi
endef

bank-invariant:
	$(call bank_build,released)
	$(call bank_runs,released)
	$(call bank_build,survivor_10,bank_write_enable_high,pbs_reorder_bank.sv)
	$(call bank_runs,survivor_10)

bank-invariant-selftest:
	$(call bank_build,never_written,bank_write_enable_low,pbs_reorder_bank.sv)
	$(call bank_expect_error,never_written,bank low word [0-9]* of a live slot is)
	$(call bank_build,read_ahead,bank_read_ahead,pbs_group.sv)
	$(call bank_expect_error,read_ahead,bank read of word [0-9]*. which is not a written live slot)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

place: synth
	$(MAKE) flow-place

route: synth
	$(MAKE) flow-final

# GDS, LEF, netlist, SPEF, SDC by mode and Liberty by corner, in build/views
# for the released revision and in build/views_eco for the ECO revision
views: views-release views-eco

views-release: route
	$(MAKE) flow-views

views-eco: eco
	$(MAKE) views-eco-built

# The views of each layout as it stands, with nothing rebuilt
views-released-built:
	$(MAKE) flow-views

views-eco-built:
	$(MAKE) flow-views VIEWS_DIR=$(CURDIR)/build/views_eco FLOW_RESULTS=$(CURDIR)/$(ECO_LAYOUT_RESULTS)

VIEWS_CHECK = python3 scripts/check_views.py --config flow/config.mk --constraints constraints

check-views: check-views-release check-views-eco

check-views-release:
	$(VIEWS_CHECK) --views build/views

check-views-eco:
	$(VIEWS_CHECK) --views build/views_eco

# A fast model cut from the slow one, which is what the timer writes with
# both corners loaded, and a LEF short of one pin must fail on exactly those
# items.
check-views-selftest:
	rm -rf build/bad_views
	mkdir -p build/bad_views
	cd build/views && cp pbs_shredder.v pbs_shredder.spef pbs_shredder_*.sdc \
	  pbs_shredder_SS.lib pbs_shredder_TT.lib ../bad_views/
	sed 's/pbs_shredder_SS/pbs_shredder_FF/' build/views/pbs_shredder_SS.lib \
	  > build/bad_views/pbs_shredder_FF.lib
	sed '/^  PIN tuple_valid$$/,/^  END tuple_valid$$/d' build/views/pbs_shredder.lef \
	  > build/bad_views/pbs_shredder.lef
	$(VIEWS_CHECK) --views build/bad_views --no-gds > build/bad_views/check.log 2>&1; \
	  status=$$?; cat build/bad_views/check.log; \
	  failed=$$(grep '^FAIL' build/bad_views/check.log | awk '{print $$2}' | sort | tr '\n' ' '); \
	  if [ $$status -ne 0 ] && [ "$$failed" = "gds lef_pins liberty_corners " ]; then \
	    echo "self-test passed: the damaged views fail on the LEF pins and the corner order"; \
	  else \
	    echo "self-test failed: exit $$status, failed items: $$failed"; exit 1; \
	  fi

picture:
	$(MAKE) flow-picture FLOW_PICTURE=$(CURDIR)/doc/images/pbs_shredder_routed.png \
	  FLOW_PICTURE_STAGE=6_final

early: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) \
	  --early $(FLOW_RESULTS)/3_5_place_dp.def --out build/signoff/early

# ----------------------------------------------------------------------------
# Protocol models
# ----------------------------------------------------------------------------

model:
	model/murphi/run_models.sh

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Every result is built first. Each revision is signed off with its figures
# recorded in runs/signoff.csv, then again under the release bars, which
# compare against those rows. The two revisions run side by side, the ECO
# revision at 3 jobs, because two record runs at 4 jobs each outgrew the
# machine's 47 GB and one was ended by the out-of-memory killer. The own
# scripts start once the released revision's runs end, so that no more than
# two large jobs share the memory, and they rebuild nothing that a run still
# reads. Recipe lines that call $(MAKE) hold nothing else but a note of its
# exit status, so make -n starts no run.
ECO_SIGNOFF_JOBS ?= 3
SIGNOFF_DIR      := build/signoff

signoff: route
	$(MAKE) eco
	$(MAKE) -k -j 4 signoff-runs

signoff-runs: signoff-released signoff-eco own-scripts-status

own-scripts-status: own-scripts-eco
	grep -qx 0 $(SIGNOFF_DIR)/own_released.status
	grep -qx 0 $(SIGNOFF_DIR)/own_eco.status

# Released revision
signoff-released: released-release
	tail -n 1 $(SIGNOFF_DIR)/full.log | grep -q '^SIGNOFF PASS '
	tail -n 1 $(SIGNOFF_DIR)/full_release.log | grep -q '^SIGNOFF PASS '

released-record:
	mkdir -p $(SIGNOFF_DIR)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record --out $(SIGNOFF_DIR)/full \
	  > $(SIGNOFF_DIR)/full.log 2>&1; tail -n 3 $(SIGNOFF_DIR)/full.log

released-release: released-record
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release --out $(SIGNOFF_DIR)/full_release \
	  > $(SIGNOFF_DIR)/full_release.log 2>&1; tail -n 3 $(SIGNOFF_DIR)/full_release.log

# ECO revision
signoff-eco: eco-release
	tail -n 1 $(SIGNOFF_DIR)/eco_full.log | grep -q '^SIGNOFF PASS '
	tail -n 1 $(SIGNOFF_DIR)/eco_release.log | grep -q '^SIGNOFF PASS '

eco-record:
	mkdir -p $(SIGNOFF_DIR)
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(ECO_SIGNOFF_JOBS) --record --out $(SIGNOFF_DIR)/eco_full \
	  > $(SIGNOFF_DIR)/eco_full.log 2>&1; tail -n 3 $(SIGNOFF_DIR)/eco_full.log

eco-release: eco-record
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(ECO_SIGNOFF_JOBS) --release --out $(SIGNOFF_DIR)/eco_release \
	  > $(SIGNOFF_DIR)/eco_release.log 2>&1; tail -n 3 $(SIGNOFF_DIR)/eco_release.log

# Own scripts, each run even when another fails. Each group notes its exit
# status, so that the ECO's group still runs after a failure of the
# released one, and signoff-runs fails on either.
own-scripts-released: released-release
	$(MAKE) -k -j 1 own-scripts views-released-built check-views-release; \
	  status=$$?; mkdir -p $(SIGNOFF_DIR); echo $$status > $(SIGNOFF_DIR)/own_released.status

own-scripts-eco: own-scripts-released eco-record
	$(MAKE) -k -j 1 eco-own-scripts lane-trace-eco eco-unit eco-unit-selftest eco-unit-mutant eco-selftest \
	  views-eco-built check-views-eco ECO_SRC_STEP=; \
	  status=$$?; mkdir -p $(SIGNOFF_DIR); echo $$status > $(SIGNOFF_DIR)/own_eco.status

# Under the release bars alone, against the rows already recorded
release:
	mkdir -p $(SIGNOFF_DIR)
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --release --out $(SIGNOFF_DIR)/full_release \
	  > $(SIGNOFF_DIR)/full_release.log 2>&1 & released_pid=$$!; \
	signoff run $(ECO_SIGNOFF_CONFIG) -j $(ECO_SIGNOFF_JOBS) --release --out $(SIGNOFF_DIR)/eco_release \
	  > $(SIGNOFF_DIR)/eco_release.log 2>&1 & eco_pid=$$!; \
	status=0; wait $$released_pid || status=1; wait $$eco_pid || status=1; \
	tail -n 3 $(SIGNOFF_DIR)/full_release.log $(SIGNOFF_DIR)/eco_release.log; exit $$status

own-scripts: check-floorplan cell-mix outline clock-tree check-route equiv scan-shift reset-xcheck \
  reset-xcheck-netlist sequence-flops lane-trace sdc-read

# The oldest-sequence registers of dispatch, which the ECO reads, must
# survive synthesis and layout in the released netlist.
SEQUENCE_NETLIST := $(FLOW_RESULTS)/6_final.v
SEQUENCE_LANES   := 4

sequence-flops:
	python3 scripts/sequence_flops.py $(SEQUENCE_NETLIST) --lanes $(SEQUENCE_LANES)

sequence-flops-selftest:
	mkdir -p build/sequence
	grep -v -E '(oldest_seq|lane_oldest)\[7\]' $(SEQUENCE_NETLIST) > build/sequence/missing_bit.v
	! python3 scripts/sequence_flops.py build/sequence/missing_bit.v --lanes $(SEQUENCE_LANES)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

ci: cases-check bench coverage edited-benches reset-ports reset-ports-selftest reset-xcheck \
  early check-floorplan \
  check-floorplan-selftest route check-route-ci check-route-selftest sdc-read sdc-read-selftest equiv sequence-flops \
  sequence-flops-selftest lane-trace lane-trace-selftest views-release check-views-release \
  check-views-selftest

# The strict routed-layout check, except that a failure of the global-route
# overflow alone passes as open while signoff/pending lists
# global_route_overflow. make signoff keeps the strict check.
check-route-ci:
	@$(MAKE) --no-print-directory check-route; status=$$?; \
	  func=$(OWN_DIR)/check_route_func.log; shift=$(OWN_DIR)/check_route_shift.log; \
	  if [ $$status -eq 0 ]; then \
	    ! grep -qs '^global_route_overflow' $(OWN_PENDING) || \
	      { echo "global_route_overflow passes: remove its row from signoff/pending"; exit 1; }; \
	  elif [ "$$(grep -a -c '^FAIL ' $$func)" = 1 ] && grep -a -q '^FAIL  global_route_overflow  [1-9][0-9]* tracks over' $$func \
	    && ! grep -a -q '^input:' $$func && tail -n 1 $$shift | grep -qx 'CHECK_ROUTE PASS' \
	    && grep -qs '^global_route_overflow' $(OWN_PENDING); then \
	    echo "global_route_overflow OPEN: listed in signoff/pending"; \
	  else \
	    echo "check-route FAIL"; exit 1; \
	  fi

clean:
	rm -rf build/*
