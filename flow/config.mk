# ============================================================================
# config.mk
# Layout settings of pbs_shredder
# ============================================================================

FLOW_DIR    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# ----------------------------------------------------------------------------
# Design and inputs
# ----------------------------------------------------------------------------

export PLATFORM        = asap7
export DESIGN_NAME     = pbs_shredder
export DESIGN_NICKNAME = pbs_shredder

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/synth/pbs_shredder.v
export SDC_FILE            ?= $(PROJECT_DIR)/constraints/pbs_shredder_func.sdc

# ----------------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------------

# LVT first, so flops, ties and clock buffers come from it
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

MACRO_MASTERS = fakeram7_64x256 fakeram7_64x28 fakeregfile_128x64
MACRO_LEFS    = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lef/$(m).lef)
MACRO_LIBS    = $(foreach m,$(MACRO_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

export ADDITIONAL_LEFS += $(MACRO_LEFS)
export ADDITIONAL_LIBS += $(MACRO_LIBS)
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The platform assigns this list after the design settings are read, so
# only an override keeps it. DFFHQx4 and DFFLQx4 have no scan twin with the
# same output, and the ICG cells are placed by the RTL alone.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*

export GDS_ALLOW_EMPTY = fake.*

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The core is 309.960 um by 194.400 um (5740 sites by 720 rows, aspect 1.59)
# and lies 1.08 um inside the die. At N_LANES = 4 the netlist's cells
# (14,570 um2), about 3,000 um2 more for the scan flops and the 28 macros
# (17,293 um2) fill 58% of it.
export DIE_AREA  = 0 0 312.120 196.560
export CORE_AREA = 1.080 1.080 311.040 195.480

export PRE_FLOORPLAN_TCL   = $(FLOW_DIR)/dont_use.tcl
export FOOTPRINT_TCL       = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export PDN_TCL             = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_DIR)/pdn_channels.tcl

export MACRO_PLACE_HALO  = 1.0 1.0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

export IO_PLACER_H = M4
export IO_PLACER_V = M5

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PLACE_DENSITY         = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place_repair.tcl

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4
export FASTROUTE_TCL         = $(FLOW_DIR)/fastroute.tcl

# Hold and setup repair on extracted parasitics after detailed routing
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/tools/route_repair.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Timing repair follows the tree in POST_CTS_TCL, after the constraints are
# read again, because port budgets follow the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/cts_finish.tcl
export PBS_FLOW_SDC           = $(PROJECT_DIR)/constraints/pbs_shredder_func.sdc
export PBS_LAYOUT_FLOW        = 1

# Extra setup (ps) on the framer clock-gate enables for the dispatch ECO,
# which lengthens the lane choice into them
export PBS_ECO_RESERVE        = 60
export HOLD_SLACK_MARGIN      = 5

# macro_clock.tcl gives each macro clock pin a lead target for the tree
# builder, taken from its type's lead window (type, low and high in ps at
# SS): the window's middle, but no more than PBS_MACRO_CLOCK_RISE above its
# low end, because a larger lead takes time from the register-to-macro paths.
export PRE_CTS_TCL             = $(FLOW_DIR)/macro_clock.tcl
export PBS_MACRO_CLOCK_WINDOWS = fakeram7_64x256 30 88 fakeram7_64x28 32 54 fakeregfile_128x64 24 172
export PBS_MACRO_CLOCK_RISE    = 20

# leaf_balance.tcl delays each ungated register leaf of clk_core whose
# registers all arrive PBS_LEAF_GAP (ps at SS, global-route estimate) or
# more before the latest register. That estimate reads the spread about
# 1.6 times the extracted one (27.3 against 16.6 ps on run C25), and a gap
# of 20 ps took the extracted skew of run C23 to 23.6 ps, so the gap is 30.
export PBS_LEAF_GAP = 30

# The specification allows 40 ps of skew. Without a bound the tree builder
# spends skew on timing (75 ps in the first tree). The tree is built of SLVT
# buffers, because with LVT ones the insertion delay reached 373 ps against
# the specification's 350 ps. PBS_TREE_TOOL_ARGS holds the tree builder's
# own options, which the tools' make include gives.
CTS_BUFFERS = BUFx2 BUFx3 BUFx4 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f BUFx24
export CTS_ARGS = -max_skew 30 $(PBS_TREE_TOOL_ARGS) \
  -buf_list {$(foreach buffer,$(CTS_BUFFERS),$(buffer)_ASAP7_75t_SL)}
