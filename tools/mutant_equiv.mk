# ============================================================================
# mutant_equiv.mk
# Sequential proofs of the two mutation survivors
# ============================================================================

MUTANT_PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# eqcheck refuses a path through a symbolic link, and build/ is one
MUTANT_BUILD   := $(shell mkdir -p $(MUTANT_PROJECT)/build && cd $(MUTANT_PROJECT)/build && pwd -P)
MUTANT_DIR     ?= $(MUTANT_BUILD)/mutant_equiv
MUTANT_CASES   := $(MUTANT_PROJECT)/tests/cases/mutants
MUTANT_JOB     := $(MUTANT_PROJECT)/tools/eqcheck/mutant_job.yaml
MUTANT_KIT     ?= /opt/orfs/flow/platforms/asap7
MUTANT_BUDGET  ?= 1800
MUTANT_THREADS ?= 2
YOSYS          ?= yosys
YOSYS_ABC      ?= yosys-abc

MUTANT_RTL := $(shell cd $(MUTANT_PROJECT) && python3 -c 'import json; \
  print(" ".join(json.load(open("design.json"))["files"]))')

MUTANT_CELLS = $(sort $(wildcard $(MUTANT_KIT)/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*)) \
  $(sort $(wildcard $(MUTANT_KIT)/lib/NLDM/asap7sc7p5t_*_SLVT_SS_nldm_2*.lib*))
MUTANT_COMMA := ,
MUTANT_SPACE := $(subst ,, )

# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

# Reorder bank mutant in group 1 of four lanes. The register files are built
# from their behavioral model, because a mutant on a macro pin cannot be
# judged with the macro as a box. The other macros stay boxes.
MUTANT_BANK_TOP    := pbs_group
MUTANT_BANK_PARAMS := -G N_LANES=4 -G GROUP_INDEX=1
MUTANT_BANK_FILES  := rtl/pbs_pkg.sv rtl/pbs_clock_gate.sv tb/models/fakeregfile_128x64.sv \
                      rtl/pbs_reorder_bank.sv rtl/pbs_group.sv
MUTANT_BANK_EDITED := rtl/pbs_reorder_bank.sv
MUTANT_BANK_BOXES  := fakeram7_64x256 fakeram7_64x28

# Signal correspondence ran past 5 minutes on the bank's 21,718 latches
# without ending, so the bank miter goes to PDR unreduced.
MUTANT_BANK_REDUCE :=

# Lane mutant in lane 0, every macro a box
MUTANT_LANE_TOP    := pbs_lane
MUTANT_LANE_PARAMS := -G LANE_INDEX=0
MUTANT_LANE_FILES  := $(MUTANT_RTL)
MUTANT_LANE_EDITED := rtl/pbs_lane.sv
MUTANT_LANE_BOXES  := fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64
MUTANT_LANE_REDUCE := scorr;

mutant_libs = $(MUTANT_CELLS) $(foreach macro,$(MUTANT_$(1)_BOXES),$(MUTANT_KIT)/lib/NLDM/$(macro).lib)
mutant_liberty = $(subst $(MUTANT_SPACE),$(MUTANT_COMMA) ,$(strip $(foreach lib,$(call mutant_libs,$(1)),'$(lib)')))

.PHONY: mutant-equiv mutant-equiv-selftest mutant-pdr mutant-pdr-selftest

# ----------------------------------------------------------------------------
# Run folder
# ----------------------------------------------------------------------------

# Builds run folder $(1) for unit $(2) and edit $(3): the unchanged RTL as
# the golden reference, and the edited copy lowered to Yosys gate cells as
# the candidate. eqcheck reads word-level cells in the golden only, and no
# x in the candidate, so the lowering sets every x of the copy to 0.
define mutant_prepare
	rm -rf $(1)
	mkdir -p $(1)/rtl $(1)/run/in
	cd $(MUTANT_PROJECT) && cp $(MUTANT_$(2)_FILES) $(1)/rtl/
	sed -f $(3) $(MUTANT_PROJECT)/$(MUTANT_$(2)_EDITED) > $(1)/rtl/$(notdir $(MUTANT_$(2)_EDITED))
	@! cmp -s $(MUTANT_PROJECT)/$(MUTANT_$(2)_EDITED) $(1)/rtl/$(notdir $(MUTANT_$(2)_EDITED)) || \
	  { echo "$(notdir $(3)) changes nothing in $(MUTANT_$(2)_EDITED)"; exit 1; }
	diff $(MUTANT_PROJECT)/$(MUTANT_$(2)_EDITED) $(1)/rtl/$(notdir $(MUTANT_$(2)_EDITED)) || true
	cd $(MUTANT_PROJECT) && gatesyn ref --top $(MUTANT_$(2)_TOP) $(MUTANT_$(2)_PARAMS) --names slang \
	  $(addprefix --lib ,$(call mutant_libs,$(2))) -o $(1)/run/in/golden.v \
	  --findings $(1)/golden.findings $(MUTANT_$(2)_FILES) > $(1)/golden.log 2>&1 || \
	  { tail -n 20 $(1)/golden.log; exit 1; }
	cd $(MUTANT_PROJECT) && gatesyn ref --top $(MUTANT_$(2)_TOP) $(MUTANT_$(2)_PARAMS) --names slang \
	  $(addprefix --lib ,$(call mutant_libs,$(2))) -o $(1)/mutant_ref.v \
	  --findings $(1)/mutant.findings $(addprefix $(1)/rtl/,$(notdir $(MUTANT_$(2)_FILES))) \
	  > $(1)/mutant.log 2>&1 || { tail -n 20 $(1)/mutant.log; exit 1; }
	cd $(1) && TMPDIR=/tmp $(YOSYS) -q -l lower.log -p "read_verilog -sv -icells mutant_ref.v; \
	  hierarchy -top $(MUTANT_$(2)_TOP); techmap; setundef -undriven -zero; setundef -zero; opt_clean; \
	  write_verilog -noexpr -noattr run/in/mutant.v"
	@! grep -q -E "[0-9]'[bh][01]*x" $(1)/run/in/mutant.v || { echo "x left in the candidate"; exit 1; }
	@sed -e "s|@TOP@|$(MUTANT_$(2)_TOP)|g" -e "s|@LIBERTY@|$(call mutant_liberty,$(2))|" \
	  -e 's|@THREADS@|$(MUTANT_THREADS)|' -e 's|@BUDGET@|$(MUTANT_BUDGET)|' $(MUTANT_JOB) > $(1)/run/job.yaml
endef

# Only exit 0 is a proof: 1 is a difference, 2 no answer, 3 to 5 a refusal.
define mutant_run
	cd $(1)/run && { /usr/bin/time -f %e -o ../seconds eqcheck --config job.yaml > run.log 2>&1; \
	  echo $$? > ../status; }
	@grep -a -o 'Verdict: .*' $(1)/run/run.log | cut -c1-400 || echo "no verdict in $(1)/run/run.log"
	@echo "$(notdir $(1)): exit $$(cat $(1)/status) after $$(tail -n 1 $(1)/seconds) s"
endef

# ----------------------------------------------------------------------------
# Proofs
# ----------------------------------------------------------------------------

mutant-equiv:
	$(call mutant_prepare,$(MUTANT_DIR)/bank,BANK,$(MUTANT_CASES)/bank_write_enable_high.sed)
	$(call mutant_run,$(MUTANT_DIR)/bank)
	$(call mutant_prepare,$(MUTANT_DIR)/lane,LANE,$(MUTANT_CASES)/lane_skip_length.sed)
	$(call mutant_run,$(MUTANT_DIR)/lane)
	@failed=0; for unit in bank lane; do \
	  status=$$(cat $(MUTANT_DIR)/$$unit/status); \
	  case $$status in \
	    0) echo "$$unit: equivalent" ;; \
	    2) echo "$$unit: UNDECIDED (exit 2)"; failed=1 ;; \
	    *) echo "$$unit: NOT PROVED (exit $$status)"; failed=1 ;; \
	  esac; \
	done; \
	if [ $$failed = 0 ]; then echo "MUTANT EQUIV PASS"; else echo "MUTANT EQUIV FAIL"; exit 1; fi

# Each unit's proof on a mutant that does change an output must end in
# exit 1 with a counterexample trace.
mutant-equiv-selftest:
	$(call mutant_prepare,$(MUTANT_DIR)/bank_selftest,BANK,$(MUTANT_CASES)/bank_write_enable_low.sed)
	$(call mutant_run,$(MUTANT_DIR)/bank_selftest)
	$(call mutant_prepare,$(MUTANT_DIR)/lane_selftest,LANE,$(MUTANT_CASES)/lane_skip_length_kept.sed)
	$(call mutant_run,$(MUTANT_DIR)/lane_selftest)
	@failed=0; for unit in bank_selftest lane_selftest; do \
	  status=$$(cat $(MUTANT_DIR)/$$unit/status); \
	  if [ "$$status" = 1 ] && [ -s $(MUTANT_DIR)/$$unit/run/trace.vcd ]; then \
	    echo "$$unit: not equivalent, with a trace, as it must be"; \
	  else \
	    echo "$$unit: exit $$status, or no trace, on a mutant that changes an output"; failed=1; \
	  fi; \
	done; \
	if [ $$failed = 0 ]; then echo "self-test passed"; else echo "self-test failed"; exit 1; fi

# ----------------------------------------------------------------------------
# Model check
# ----------------------------------------------------------------------------

# Stands in where eqcheck gives no answer. Both word-level references, with
# the clock gates in front of flops turned into enables and the other gates
# and the macros cut out to ports, go into one miter that compares every
# output and macro pin in every cycle from the all-zero start, with every
# input free. PDR proves it or finds a counterexample.
MUTANT_PDR_BUDGET ?= 1800

define mutant_miter
	python3 $(MUTANT_PROJECT)/scripts/ungate_reference.py $(1)/run/in/golden.v $(1)/pdr/gold.v
	python3 $(MUTANT_PROJECT)/scripts/ungate_reference.py $(1)/mutant_ref.v $(1)/pdr/gate.v
	cd $(1)/pdr && TMPDIR=/tmp $(YOSYS) -q -l miter.log -p " \
	  $(foreach lib,$(call mutant_libs,$(2)),read_liberty -lib $(lib);) \
	  read_verilog -sv -icells gold.v; rename $(MUTANT_$(2)_TOP) gold; \
	  read_verilog -sv -icells gate.v; rename $(MUTANT_$(2)_TOP) gate; \
	  expose -evert gold/t:ICGx1_ASAP7_75t_L gate/t:ICGx1_ASAP7_75t_L \
	    $(foreach box,$(MUTANT_$(2)_BOXES),gold/t:$(box) gate/t:$(box)); \
	  setundef -zero gold gate; miter -equiv -flatten -make_assert gold gate miter; \
	  hierarchy -top miter; memory_map; techmap; opt -fast; \
	  setundef -undriven -zero; setundef -init -zero; dffunmap; delete t:\$$scopeinfo; \
	  aigmap; opt_clean; write_aiger -zinit miter.aig"
	cd $(1)/pdr && { /usr/bin/time -f %e -o ../pdr_seconds timeout $(MUTANT_PDR_BUDGET) \
	  $(YOSYS_ABC) -c "read_aiger miter.aig; strash; $(MUTANT_$(2)_REDUCE) print_stats; \
	  pdr -T $(MUTANT_PDR_BUDGET); print_status" > pdr.log 2>&1; true; }
	@if grep -q '^Property proved' $(1)/pdr/pdr.log; then echo proved > $(1)/pdr_result; \
	elif grep -q 'was asserted in frame' $(1)/pdr/pdr.log; then echo counterexample > $(1)/pdr_result; \
	else echo undecided > $(1)/pdr_result; fi
	@grep -E '^(Property|Output|Reached)' $(1)/pdr/pdr.log || true
	@echo "$(notdir $(1)): $$(cat $(1)/pdr_result) after $$(tail -n 1 $(1)/pdr_seconds) s"
endef

mutant-pdr:
	$(call mutant_prepare,$(MUTANT_DIR)/pdr_lane,LANE,$(MUTANT_CASES)/lane_skip_length.sed)
	mkdir -p $(MUTANT_DIR)/pdr_lane/pdr
	$(call mutant_miter,$(MUTANT_DIR)/pdr_lane,LANE)
	$(call mutant_prepare,$(MUTANT_DIR)/pdr_bank,BANK,$(MUTANT_CASES)/bank_write_enable_high.sed)
	mkdir -p $(MUTANT_DIR)/pdr_bank/pdr
	$(call mutant_miter,$(MUTANT_DIR)/pdr_bank,BANK)
	@failed=0; for unit in pdr_lane pdr_bank; do \
	  result=$$(cat $(MUTANT_DIR)/$$unit/pdr_result); echo "$$unit: $$result"; \
	  [ "$$result" = proved ] || failed=1; \
	done; \
	if [ $$failed = 0 ]; then echo "MUTANT PDR PASS"; else echo "MUTANT PDR FAIL"; exit 1; fi

mutant-pdr-selftest:
	$(call mutant_prepare,$(MUTANT_DIR)/pdr_lane_selftest,LANE,$(MUTANT_CASES)/lane_skip_length_kept.sed)
	mkdir -p $(MUTANT_DIR)/pdr_lane_selftest/pdr
	$(call mutant_miter,$(MUTANT_DIR)/pdr_lane_selftest,LANE)
	$(call mutant_prepare,$(MUTANT_DIR)/pdr_bank_selftest,BANK,$(MUTANT_CASES)/bank_write_enable_low.sed)
	mkdir -p $(MUTANT_DIR)/pdr_bank_selftest/pdr
	$(call mutant_miter,$(MUTANT_DIR)/pdr_bank_selftest,BANK)
	@failed=0; for unit in pdr_lane_selftest pdr_bank_selftest; do \
	  result=$$(cat $(MUTANT_DIR)/$$unit/pdr_result); echo "$$unit: $$result"; \
	  [ "$$result" = counterexample ] || failed=1; \
	done; \
	if [ $$failed = 0 ]; then echo "self-test passed"; else echo "self-test failed"; exit 1; fi
