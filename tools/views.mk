# ============================================================================
# views.mk
# Hand-off views written by laypnr
# ============================================================================

VIEWS_DIR     ?= $(PROJECT_DIR)/build/views
VIEWS_CORNERS  = SS TT FF
VIEWS_MACROS   = fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64

# LVT first, so that the time unit is ps, and the macros' ns views last
views_libs = $(sort $(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_LVT_$(1)_nldm_2*.lib*)) \
  $(sort $(wildcard $(FLOW_PLATFORM)/lib/NLDM/asap7sc7p5t_*_SLVT_$(1)_nldm_2*.lib*)) \
  $(foreach macro,$(VIEWS_MACROS),$(FLOW_PLATFORM)/lib/NLDM/$(macro).lib)

VIEWS_RUN = env -u PBS_LAYOUT_FLOW VIEW_ODB=$(VIEWS_DIR)/work/6_final.odb \
  VIEW_SPEF=$(VIEWS_DIR)/pbs_shredder.spef \
  $(LAYPNR) -threads $(FLOW_THREADS) -exit $(FLOW_DIR)/views.tcl

.PHONY: flow-views

# Every call writes all views again from the last routed layout, in about a
# minute. The timing models read an SDC without set_driving_cell, because
# the model would otherwise count the driver into every arc.
flow-views:
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/work
	cp $(FLOW_RESULTS)/6_final.odb $(VIEWS_DIR)/work/
	cp $(FLOW_RESULTS)/6_final.gds $(VIEWS_DIR)/pbs_shredder.gds
	cp $(FLOW_RESULTS)/6_final.v $(VIEWS_DIR)/pbs_shredder.v
	cp $(FLOW_RESULTS)/6_final.spef $(VIEWS_DIR)/pbs_shredder.spef
	grep -v '^set_driving_cell' $(PROJECT_DIR)/constraints/pbs_shredder_func.sdc \
	  > $(VIEWS_DIR)/work/model_func.sdc
	VIEW_KIND=lef VIEW_LIBS="$(call views_libs,SS)" \
	  VIEW_SDC=$(PROJECT_DIR)/constraints/pbs_shredder_func.sdc \
	  VIEW_NAME=pbs_shredder VIEW_OUT=$(VIEWS_DIR)/pbs_shredder.lef \
	  $(VIEWS_RUN) > $(VIEWS_DIR)/work/lef.log 2>&1
	for mode in func shift; do \
	  VIEW_KIND=sdc VIEW_LIBS="$(call views_libs,SS)" \
	    VIEW_SDC=$(PROJECT_DIR)/constraints/pbs_shredder_$$mode.sdc \
	    VIEW_NAME=pbs_shredder VIEW_OUT=$(VIEWS_DIR)/pbs_shredder_$$mode.sdc \
	    $(VIEWS_RUN) > $(VIEWS_DIR)/work/sdc_$$mode.log 2>&1 || exit 1; \
	done
	$(foreach corner,$(VIEWS_CORNERS), \
	  VIEW_KIND=liberty VIEW_LIBS="$(call views_libs,$(corner))" \
	    VIEW_SDC=$(VIEWS_DIR)/work/model_func.sdc \
	    VIEW_NAME=pbs_shredder_$(corner) VIEW_OUT=$(VIEWS_DIR)/pbs_shredder_$(corner).lib \
	    $(VIEWS_RUN) > $(VIEWS_DIR)/work/lib_$(corner).log 2>&1 || exit 1;)
	rm -f $(VIEWS_DIR)/work/6_final.odb
	ls -l $(VIEWS_DIR)
