# ============================================================================
# pbs_shredder.toml
# Sign-off configuration of the released revision
# ============================================================================

include = "signoff/pbs_shredder.limits.toml"
design  = "design.json"
patience = 3

# The layout flow's work folder; another one is chosen with -D flow=PATH
[vars]
flow = "build/flow"

[files]
synth = "build/synth/pbs_shredder.v"
def   = "$flow/results/asap7/pbs_shredder/base/6_final.def"
gds   = "$flow/results/asap7/pbs_shredder/base/6_final.gds"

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
