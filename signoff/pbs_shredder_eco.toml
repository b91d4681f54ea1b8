# ============================================================================
# pbs_shredder_eco.toml
# Sign-off configuration of the ECO revision
# ============================================================================

include = "signoff/pbs_shredder_eco.limits.toml"
design  = "build/eco/src/design.json"
patience = 3

# Results of make eco
[vars]
eco = "build/eco/flow/results/asap7/pbs_shredder/eco"

# ----------------------------------------------------------------------------
# Function
# ----------------------------------------------------------------------------

# The design description, RTL and bench are the patched copy that make
# eco-src writes.

# Modes

[[mode]]
name = "func"
sdc  = ["constraints/pbs_shredder_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/pbs_shredder_shift.sdc"]

# Macros and their behavioral models

[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Scan inserted in layout

[[inserted]]
hold   = { scan_en = 0, "ICGx1_ASAP7_75t_L/SE" = 0, "*.u_icg/SE" = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched after global placement, and the test enable of every clock gate that synthesis inferred is then taken from test_mode in place of its tie; the RTL's own gates (u_icg, test enable on test_mode) may be swapped for faster cells on the macro clock branches, so they are held by instance"

# Clock-domain crossings and asynchronous inputs
# Ring node handshake. The ring side raises request and the core side answers
# with cfg_ack, each through a two-flop pbs_sync_bit.
[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.request", "u_config.cfg_ack"]
reason = "four-phase request and acknowledge of the ring node, each through a two-flop synchronizer"

# Words held stable by the sending side for the whole handshake, taken by the
# other side only under the synchronized request or acknowledge. Synthesis
# names each of these registers after the output port that it drives
# (frame_write, frame_addr, frame_data, response_data and response_error in
# the RTL).
[[crossing]]
scheme = "qualified"
from   = ["u_ring.cfg_write", "u_ring.cfg_addr", "u_ring.cfg_wdata",
          "u_config.cfg_rdata", "u_config.cfg_err"]
reason = "access words held from before the request until the acknowledge falls, and read data loaded before the acknowledge rises and held until the request falls, through a core reset too"

# Asynchronous resets, each into its own two-flop synchronizer. Test mode
# bypasses the synchronizers, so the scheme holds in func mode only.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset ports, each synchronized by pbs_reset_sync into every clock that it resets: core_rst_n into clk_core, ring_rst_n into clk_ring and, for the core half of the ring handshake, into clk_core"

# In shift mode the ring reset bypasses its synchronizers and also resets the
# core half of the ring handshake. Both clocks then come from the tester in
# phase, and the shift constraints time this path as a synchronous one.
[[crossing]]
scheme = "other"
from   = ["ring_rst_n"]
to     = ["u_ring_rst_core.stage1", "u_ring.u_req_sync.stage1", "u_ring.u_req_sync.q", "u_config.cfg_ack"]
modes  = ["shift"]
reason = "tester input in shift mode, in phase with clk_core, reaching the core half of the ring handshake through the test bypass of its reset synchronizer, and timed there as a synchronous path"

# test_mode selects the reset bypass and the clock gates' test enable. It is
# held by case analysis in every mode and changes only with the clocks stopped.
[[crossing]]
scheme = "static"
from   = ["test_mode"]
reason = "test strap, set before the clocks start and held for the whole test or mission"

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The ECO layout, and the resynthesized netlist of the patched RTL that
# equiv compares it with

[files]
synth = "build/eco/synth/pbs_shredder.v"
def   = "$eco/6_final.def"
gds   = "$eco/6_final.gds"

# The start is the released routed DEF as make eco copied it. The patch
# adds gates named u_framer.eco_cell* and moves only pins of framer cells
# onto them. The gates that it leaves without loads stay in place. Repair
# puts long patch branches behind split buffers (u_framer.eco_split*),
# swaps framer gates to their SLVT twin or one drive strength up in SLVT,
# and adds hold buffers on framer data nets (u_framer.eco_hold*). Flops and
# clock gates keep their cells. No clock buffer is added, resized or moved,
# and no clock pin is moved or rewired. The only clock tree change is the
# nine new dispatch flops (far, room and the merge head copy), new sinks of
# existing leaf nets of clk_core, listed by name, so that every other clock
# tree change fails. The list serves every kept item, so the register whose
# scan input now comes from the new flops (short_end[59]) and the six framer
# clock gates whose enable the patch now drives (their released drivers are
# repair buffers outside the framer's names) are named too, and the own
# region check covers their clock pins.

[frozen]
start  = "$eco/eco_0_start.def"
keep   = ["ports", "netlist", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9", "V7"]
except = [
  "u_framer._*",
  "u_framer.u_*._*",
  "u_framer.eco_cell*",
  "u_framer.eco_split*",
  "u_framer.eco_hold*",
  "u_framer.u_dispatch.far[0]$_DFF_P_",
  "u_framer.u_dispatch.far[1]$_DFF_P_",
  "u_framer.u_dispatch.far[2]$_DFF_P_",
  "u_framer.u_dispatch.far[3]$_DFF_P_",
  "u_framer.u_dispatch.head_copy[0]$_DFF_P_",
  "u_framer.u_dispatch.head_copy[1]$_DFF_P_",
  "u_framer.u_dispatch.head_copy[2]$_DFF_P_",
  "u_framer.u_dispatch.head_copy[3]$_DFF_P_",
  "u_framer.u_dispatch.room$_DFF_P_",
  "u_framer.short_end[59]$_DFFE_PP_",
  "u_framer.clockgate$_1",
  "u_framer.clockgate$_2",
  "u_framer.clockgate$_137",
  "u_framer.clockgate$_138",
  "u_framer.clockgate$_139",
  "u_framer.clockgate$_140",
]
reason = "the ECO changes only the dispatch rule inside u_framer: the patch and repair change framer gates and add gates and buffers named under u_framer, and the nine new dispatch flops are new sinks of existing clk_core leaf nets, stitched into one scan chain"

# At most 300 instances added, resized or moved

[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_resized + cells_moved"
max    = 300
