# limits of the rasterizer slice's 1.2 GHz speed grade, from its specification
kind = "block"
kit = "asap7"

# planned size is about 52,000 cells; this is a ceiling of twice that
cells = 104000

[limits]
ir_drop_pct = 3.0

[timing]
max_fanout = 24

# clocks, by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# port budgets in functional mode, by interface: the neighbours' delays, unchanged
[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["tile_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

[[timing.port]]
name = ["fmt_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.510]

[[timing.port]]
name = ["pass_*"]
modes = ["func"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
load_ff = 3.0

# macro power at full rate: the stated figures scaled from 1.0625 to 1.2 GHz
[power]
macro_mw.fakeram_256x64 = 4.52
macro_mw.fakeram7_128x64 = 3.39
macro_mw.fakeram_256x128 = 7.91

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# throughput: mean cycles between tile_done pulses, 6,144 issued edges a tile, 16 lanes
[[goal]]
figure = "bench_tile_cycles"
max = 6200

# passthrough latency in cycles
[[goal]]
figure = "bench_pass_cycles"
min = 2
max = 2

# outline of release 1.1: 226.80 x 113.40 um, so the top places either grade
[[goal]]
figure = "die_area_um2"
min = 25700
max = 25720
