# ============================================================================
# eco.mk
# Source copy and function checks of the ECO revision
# ============================================================================

ECO_DIR   := build/eco
ECO_SRC   := $(ECO_DIR)/src
ECO_EDIT  := $(ECO_DIR)/edit
ECO_JOBS  ?= 3

# The source copy ahead of the function checks, left out (ECO_SRC_STEP=)
# while a sign-off run reads the copy
ECO_SRC_STEP ?= eco-src

# Patches of the released sources, in the order they are applied
ECO_PATCHES := eco/pbs_dispatch.patch eco/pbs_model.patch eco/gen_cases.patch \
  eco/pbs_shredder_tb.patch eco/dispatch_cases.patch

# Released files that the patches after the RTL change, each patched by
# eco/NAME.patch
ECO_EDITED := model/pbs_model.py model/gen_cases.py tb/pbs_shredder_tb.sv

ECO_CASES = $(ECO_SRC)/tests/cases/dispatch_*

.PHONY: eco-src eco-bench eco-selftest eco-unit eco-unit-selftest eco-unit-mutant eco-edit eco-patches

# ----------------------------------------------------------------------------
# Source copy
# ----------------------------------------------------------------------------

# The committed dispatch cases must equal what the patched model writes.
eco-src:
	rm -rf $(ECO_SRC) $(ECO_DIR)/committed
	mkdir -p $(ECO_SRC)/tests $(ECO_DIR)/committed
	cp -r rtl tb model design.json $(ECO_SRC)/
	cp -r tests/cases $(ECO_SRC)/tests/
	set -e; for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 -F0 -N -s --no-backup-if-mismatch -r - -d $(ECO_SRC) < $$patch; \
	done
	cp $(ECO_CASES) $(ECO_DIR)/committed/
	python3 $(ECO_SRC)/model/pbs_model.py
	python3 $(ECO_SRC)/model/gen_cases.py
	cd $(ECO_SRC)/tests/cases && for file in dispatch_*; do \
	  cmp ../../../committed/$$file $$file || exit 1; done
	python3 eco/eco_design.py $(ECO_SRC)

# ----------------------------------------------------------------------------
# Function checks
# ----------------------------------------------------------------------------

eco-bench: eco-src
	signoff run signoff/pbs_shredder_eco.toml -j $(ECO_JOBS) --only lock,design,bench \
	  --out build/signoff/eco_function

# The ECO bench on the released RTL must miss the 14-record window and the
# lead of 8, each with its own message.
ECO_SELFTEST := $(ECO_DIR)/selftest
ECO_RELEASED_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

define eco_expect_fail
	$(ECO_SELFTEST)/Vpbs_shredder_tb +test=dispatch +case=$(1) > $(ECO_SELFTEST)/$(1).log 2>&1; \
	  grep -a '^BENCH' $(ECO_SELFTEST)/$(1).log; \
	  if grep -a -q 'BENCH PASS' $(ECO_SELFTEST)/$(1).log || \
	     ! grep -a -q '^BENCH FAIL $(2)' $(ECO_SELFTEST)/$(1).log; then \
	    echo "self-test failed: $(1) on the released RTL does not fail with '$(2)'"; exit 1; fi
endef

eco-selftest: $(ECO_SRC_STEP)
	rm -rf $(ECO_SELFTEST)
	mkdir -p $(ECO_SELFTEST)
	verilator --binary --timing -j $(ECO_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module pbs_shredder_tb --Mdir $(ECO_SELFTEST) \
	  $(ECO_RELEASED_RTL) tb/models/*.sv $(ECO_SRC)/tb/pbs_shredder_tb.sv \
	  > $(ECO_SELFTEST)/build.log 2>&1
	$(call eco_expect_fail,dispatch_flight,step 17: dispatch does not hold)
	$(call eco_expect_fail,dispatch_ahead,step 12: lane 3 took record 12 while its oldest record is 8 ahead of the merge head)
	$(call eco_expect_fail,dispatch_blocked,step 15: dispatch does not hold)
	@echo "self-test passed: the released RTL fails the window, lead and blocked cases"

# The patched dispatch unit against the exact rule at every cycle, which
# the bench's settled register reads cannot see
ECO_UNIT := $(ECO_DIR)/unit

eco-unit: $(ECO_SRC_STEP)
	rm -rf $(ECO_UNIT)
	mkdir -p $(ECO_UNIT)
	verilator --binary --timing -j $(ECO_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module dispatch_unit_tb --Mdir $(ECO_UNIT) \
	  $(ECO_SRC)/rtl/pbs_pkg.sv $(ECO_SRC)/rtl/pbs_dispatch.sv eco/dispatch_unit_tb.sv \
	  > $(ECO_UNIT)/build.log 2>&1 || { tail -20 $(ECO_UNIT)/build.log; exit 1; }
	set -e; for seed in 1 2 3; do \
	  $(ECO_UNIT)/Vdispatch_unit_tb +seed=$$seed > $(ECO_UNIT)/seed$$seed.log 2>&1 || true; \
	  grep -v '^- ' $(ECO_UNIT)/seed$$seed.log | tail -n 12; \
	  grep -q '^UNIT PASS' $(ECO_UNIT)/seed$$seed.log || { echo "eco-unit failed on seed $$seed"; exit 1; }; \
	done

# The dispatch patch of release 1.1 (commit eaaea6d, kept in tests/cases/eco)
# tests the lead against the merge head of the cycle before, so it lets a
# lane in one cycle late. The unit check must fail it on a lane that the
# rule lets in, with seed 1.
ECO_LATE        := $(ECO_DIR)/late
ECO_LATE_PATCH  := tests/cases/eco/dispatch_late_lead.patch
ECO_LATE_FAIL   := lane [0-9] is due with its oldest record [0-7] ahead of the merge head, and grant is

eco-unit-selftest:
	rm -rf $(ECO_LATE)
	mkdir -p $(ECO_LATE)/src $(ECO_LATE)/obj
	cp -r rtl $(ECO_LATE)/src/
	patch -p1 -F0 -N -s --no-backup-if-mismatch -r - -d $(ECO_LATE)/src < $(ECO_LATE_PATCH)
	verilator --binary --timing -j $(ECO_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module dispatch_unit_tb --Mdir $(ECO_LATE)/obj \
	  $(ECO_LATE)/src/rtl/pbs_pkg.sv $(ECO_LATE)/src/rtl/pbs_dispatch.sv eco/dispatch_unit_tb.sv \
	  > $(ECO_LATE)/build.log 2>&1 || { tail -20 $(ECO_LATE)/build.log; exit 1; }
	$(ECO_LATE)/obj/Vdispatch_unit_tb +seed=1 > $(ECO_LATE)/seed1.log 2>&1 || true
	grep -a -m 1 '^cycle ' $(ECO_LATE)/seed1.log || true
	grep -a '^UNIT' $(ECO_LATE)/seed1.log || true
	if grep -a -q '^UNIT FAIL' $(ECO_LATE)/seed1.log && \
	   grep -a -m 1 '^cycle ' $(ECO_LATE)/seed1.log | grep -q -E '^cycle [0-9]+: $(ECO_LATE_FAIL)' && \
	   ! grep -a -q '^boundary case not reached' $(ECO_LATE)/seed1.log; then \
	  echo "self-test passed: the one-cycle-late dispatch fails the unit check"; \
	else \
	  echo "self-test failed: the one-cycle-late dispatch does not fail the unit check as due"; exit 1; \
	fi

# ----------------------------------------------------------------------------
# Patch upkeep
# ----------------------------------------------------------------------------

# Edited copies of the released files, made by a three-way apply of the
# patches, so that they follow later changes of the released files. Edit
# there, then write the patches with eco-patches.
eco-edit:
	rm -rf $(ECO_EDIT)
	mkdir -p $(ECO_EDIT)
	cp --parents $(ECO_EDITED) $(ECO_EDIT)/
	cd $(ECO_EDIT) && git init -q && git add -A && \
	  for file in $(ECO_EDITED); do \
	    GIT_ALTERNATE_OBJECT_DIRECTORIES=$$(git -C $(CURDIR) rev-parse --path-format=absolute --git-common-dir)/objects \
	    git apply --3way $(CURDIR)/eco/$$(basename $${file%.*}).patch || exit 1; \
	  done

# Patches of the edited copies with two lines of context, and the dispatch
# cases that the edited model writes
eco-patches:
	set -e; for file in $(ECO_EDITED); do \
	  patch=eco/$$(basename $${file%.*}).patch; \
	  { echo "diff --git a/$$file b/$$file"; \
	    echo "index $$(git hash-object $$file)..$$(git hash-object $(ECO_EDIT)/$$file) 100644"; \
	    diff -U2 --label a/$$file --label b/$$file $$file $(ECO_EDIT)/$$file || test $$? = 1; } > $$patch; \
	done
	rm -rf $(ECO_DIR)/cases
	mkdir -p $(ECO_DIR)/cases
	python3 $(ECO_EDIT)/model/gen_cases.py --out $(ECO_DIR)/cases
	cd $(ECO_DIR)/cases && for file in dispatch_*; do \
	  diff -N -U0 --label /dev/null --label b/tests/cases/$$file /dev/null $$file || test $$? = 1; \
	done > $(CURDIR)/eco/dispatch_cases.patch

# One survivor of the ECO configuration's mutation check holds a granted
# lane's far bit at 0, which the bench's dispatch cases do not reach. The
# unit check must fail it, with seed 1. The check numbers its mutants anew
# whenever the RTL changes, so the survivor is named by its edit.
ECO_MUTANT := $(ECO_DIR)/mutant_far_low

eco-unit-mutant: $(ECO_SRC_STEP)
	rm -rf $(ECO_MUTANT)
	mkdir -p $(ECO_MUTANT)/obj
	cp $(ECO_SRC)/rtl/pbs_pkg.sv $(ECO_SRC)/rtl/pbs_dispatch.sv $(ECO_MUTANT)/
	sed -i -f tests/cases/mutants/dispatch_granted_far_low.sed $(ECO_MUTANT)/pbs_dispatch.sv
	! cmp -s $(ECO_SRC)/rtl/pbs_dispatch.sv $(ECO_MUTANT)/pbs_dispatch.sv
	verilator --binary --timing -j $(ECO_JOBS) -Wno-fatal -Wno-lint -Wno-style \
	  --top-module dispatch_unit_tb --Mdir $(ECO_MUTANT)/obj \
	  $(ECO_MUTANT)/pbs_pkg.sv $(ECO_MUTANT)/pbs_dispatch.sv eco/dispatch_unit_tb.sv \
	  > $(ECO_MUTANT)/build.log 2>&1 || { tail -20 $(ECO_MUTANT)/build.log; exit 1; }
	$(ECO_MUTANT)/obj/Vdispatch_unit_tb +seed=1 > $(ECO_MUTANT)/seed1.log 2>&1 || true
	grep -a '^UNIT' $(ECO_MUTANT)/seed1.log || true
	if grep -a -q '^UNIT FAIL' $(ECO_MUTANT)/seed1.log && \
	   grep -a -q '^cycle [0-9]*: lane [0-9] granted with its oldest record' $(ECO_MUTANT)/seed1.log; then \
	  echo "mutant killed: the far-bit survivor fails the unit check"; \
	else \
	  echo "mutant not killed: the far-bit survivor passes the unit check"; exit 1; \
	fi
