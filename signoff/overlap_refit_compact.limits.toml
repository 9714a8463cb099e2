# overlap refit unit, compact derivative: the two-lane block's function and
# limits in a smaller outline, for die area
kind = "block"
kit = "asap7"

# planned size of the two-lane netlist, as for the block: about 100,000
# cells; synthesis may reach 1.5 times this
cells = 100000

[limits]
ir_drop_pct = 3.0

# seven-layer stack: signals and supplies end at M7
[routing]
top_layer = "M7"
top_supply_layer = "M7"

# SRAM power assumed by the IR-drop budget
[power]
macro_mw.fakeram7_64x256 = 2.0
macro_mw.fakeram7_256x32 = 2.0

# clocks, functional mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 1.134
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# clocks, scan shift at 100 MHz
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# finder streams
[[timing.port]]
name = "fa_*"
modes = ["func"]
input_ns = [0.0, 0.510]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

[[timing.port]]
name = "fb_*"
modes = ["func"]
input_ns = [0.0, 0.510]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

# ranked muons to the global muon sorter
[[timing.port]]
name = "mu_*"
modes = ["func"]
output_ns = [0.0, 0.620]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

# APB3 on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

# scan ports in shift mode
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
against = "mean"

# clocks, resets and every other port
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# sustained workload: two refits per lane per crossing, output at exactly 44 cycles
[[goal]]
figure = "bench_refits_per_lane_per_crossing"
min = 2.0

[[goal]]
figure = "bench_output_latency_min_cycles"
min = 44
max = 44

[[goal]]
figure = "bench_output_latency_max_cycles"
min = 44
max = 44

# outline 1.5:1, wide
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51

# outline: at least 15% below the block's 34,612.6 um2 (227.296 x 152.280 um),
# the 1.5:1 aspect above kept
[[goal]]
figure = "die_area_um2"
max = 29400
