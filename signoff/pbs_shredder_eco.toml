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
reason = "access words held from before the request until the acknowledge falls, and read data held from before the acknowledge until the request falls"

# Asynchronous resets, each into its own two-flop synchronizer. Test mode
# bypasses the synchronizers, so the scheme holds in func mode only.
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asynchronous reset ports, each synchronized into its own clock by pbs_reset_sync"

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
# adds cells and nets named under u_framer and moves only pins of framer
# cells onto them. The gates that it leaves without loads stay in place.
# Repair puts long patch branches behind split buffers, swaps framer gates
# to SLVT or one drive strength up, and adds hold buffers on framer nets,
# each named under u_framer. No other cell is added, resized, moved,
# removed or rewired, and no clock buffer is added or moved. The far test
# adds one flop a lane, each a new sink of an existing leaf net of clk_core.

[frozen]
start  = "$eco/eco_0_start.def"
keep   = ["ports", "netlist", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V8", "M9", "V7"]
except = ["u_framer.*"]
reason = "the ECO changes only the dispatch rule inside u_framer: every cell that it adds, resizes or rewires is named under u_framer by synthesis or by the ECO scripts, and the four far-test flops (far[0] to far[3] of u_framer.u_dispatch) are new sinks of an existing clk_core leaf net, stitched into one scan chain"

# At most 300 instances added, resized or moved

[[goal]]
figure = "eco_cells_changed"
value  = "cells_added + cells_resized + cells_moved"
max    = 300
