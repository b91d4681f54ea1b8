# Alliston-PBS sign-off limits of the ECO revision, from the specification's targets

kind  = "block"
kit   = "asap7"
cells = 160000

[limits]
ir_drop_pct = 3.0

[timing]
max_delay_ns = 0.7407

# Clocks by mode

[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 0.7407
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name           = ["clk_ring"]
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.022]

[[timing.clock]]
name           = ["clk_core", "clk_ring"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.022]

# Port budgets by interface and mode

[[timing.port]]
name      = ["s_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = ["tuple_*"]
modes     = ["func"]
input_ns  = [0.0, 0.480]
output_ns = [0.0, 0.480]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = ["ring_*"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.370]
output_ns = [0.0, 0.370]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 10.0

# Macro power for static IR drop

[power]
macro_mw.fakeram7_64x256    = 3.0
macro_mw.fakeregfile_128x64 = 2.0
macro_mw.fakeram7_64x28     = 1.0

# Layers

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Throughput and latency

[[goal]]
figure = "bench_fields_per_lane_cycle"
min    = 0.85

[[goal]]
figure = "bench_latency_cycles"
max    = 14

# Outline, fixed at RTL freeze (312.120 x 196.560 um die)

[[goal]]
figure = "die_area_um2"
max    = 61351
