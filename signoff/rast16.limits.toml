kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.5

# Release 4.0 is the 16-sample part at 1.1 GHz. Release 3.0 is its 1.0 GHz
# grade and keeps period_ns = 1.0 in its own commit.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "apb_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["prim_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["tile_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw = { fakeregfile_128x64 = 2.0, fakeram7_64x256 = 4.0 }

[[goal]]
figure = "bench_latency_cycles"
max = 42

[[goal]]
figure = "bench_samples_per_cycle"
min = 16
max = 16

[[goal]]
figure = "bench_cycles_per_tile"
max = 4.0

[[goal]]
figure = "samples_per_tile_interval"
value = "bench_cycles_per_tile * bench_samples_per_cycle"
max = 64.0

[[goal]]
figure = "bench_cycles_per_triangle"
max = 3.0

# Outline frozen after the derivative's first full pass: 54% starting
# utilization of its netlist gives a die of 206.550 x 139.320 um.
[[goal]]
figure = "die_area_um2"
min = 28760
max = 28790
