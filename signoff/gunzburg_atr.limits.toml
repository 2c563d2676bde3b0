# Gunzburg-ATR top level: the specification's limits.
kind = "block"
kit = "asap7"
cells = 20000                    # the top's own cells: twice the estimate of 10,000
related_clocks = [["core_clk", "axi_clk"]]   # one PLL, axi_clk rises with every other core_clk edge

[limits]
ir_drop_pct = 1.75               # top share of the 2.5% per rail; each partition keeps 0.75%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks: functional mode
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

# Clocks: scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Port budgets: functional mode
[[timing.port]]
name = ["raster*_retire_*"]
modes = ["func"]
input_ns = [0.0, 0.41]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["raster*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["export*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.40]

[[timing.port]]
name = ["s_axi_*", "aresetn"]
modes = ["func"]
input_ns = [0.0, 0.9]
output_ns = [0.0, 0.9]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.455]
output_ns = [0.0, 0.455]

# Port budgets: scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Drivers and loads: every port, every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Throughput and latency from the bench
[[goal]]
figure = "bench_write_lines_per_cycle"
min = 4.0

[[goal]]
figure = "bench_read_lines_per_cycle"
min = 3.6

[[goal]]
figure = "bench_far_read_latency_cycles"
max = 12

# Outline at RTL freeze: 808.704 x 143.100 um
[[goal]]
figure = "die_area_um2"
max = 115730
