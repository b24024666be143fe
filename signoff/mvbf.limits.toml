# Silicate-MVBF, the specification's limits for the block mvbf

kind = "block"
kit = "asap7"

# planned size is about 50,000 placed cells; this is a ceiling at twice that
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram7_64x256 = 1.5, fakeram_256x64 = 1.5 }

# clocks, by mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["apb_pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

[[timing.clock]]
name = ["*"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

# port budgets, by interface and mode
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# throughput of the sustained run
[[goal]]
figure = "bench_cycles_per_sample"
max = 4096

# outline fixed at RTL freeze: 414.45 x 82.89 um (5:1), 46% at the floorplan
[[goal]]
figure = "die_area_um2"
min = 34353
max = 34355
