# Colne-HTE, 1,333 MHz speed grade: the specification's limits for the flat block. A drop-in for
# the 1.2 GHz part: the same outline, edges, port budgets in ps and test clocks, with the core
# and BIST clock at 750 ps.

kind = "block"
kit = "asap7"
cells = 160000                     # ceiling: twice the planned 80,000 placed cells

[limits]
ir_drop_pct = 2.4                  # 3% at 1.25 times the workload power

[routing]
top_layer = "M7"                   # M8 and M9 carry the grid

[power]
# The 1.2 GHz figures of 4.0 and 1.5 mW, scaled with the clock to 1,333 MHz and rounded up
macro_mw = { fakeram_256x128 = 4.45, fakeregfile_64x64 = 1.67 }

# CLOCKS

[[timing.clock]]
name = ["clk"]
modes = ["func", "bist"]
period_ns = 0.750
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["pclk"]
modes = ["func", "bist"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["tck"]
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = ["*"]
modes = ["scan_shift", "scan_capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# PORTS
# The neighbours' budgets stay in ps: the parser and the next stage abut, the learning unit is
# farther.

[[timing.port]]
name = ["lkp_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.333]

[[timing.port]]
name = ["res_*"]
modes = ["func", "bist"]
output_ns = [0.0, 0.333]
load_ff = 5.0

[[timing.port]]
name = ["lrn_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.417]
output_ns = [0.0, 0.417]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "bist"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
modes = ["func", "scan_shift", "scan_capture", "bist"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# GOALS

[[goal]]
figure = "bench_lookup_latency_cycles"
max = 8

[[goal]]
figure = "bench_insert_interval_cycles"
max = 4.0

[[goal]]
figure = "bench_bist_cycles"
max = 15000

# OUTLINE
# The 1.2 GHz part's: core 282.096 x 201.42 um, die 284.256 x 203.58 um.

[[goal]]
figure = "die_area_um2"
min = 57810.0
max = 57930.0

[[goal]]
figure = "core_aspect_ratio"
value = "core_width_um / core_height_um"
min = 1.39
max = 1.41
