# Ring slice partition: the specification's limits.
kind = "block"
kit = "asap7"
cells = 40000                    # twice the estimate of 20,000

[limits]
ir_drop_pct = 0.75               # partition share of the 2.5% per rail; the top keeps 1.75%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw = { fakeram_256x128 = 2.0 }    # the specification assumes 2 mW per SRAM macro

# Clocks: functional mode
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

# Outline at RTL freeze: 130.464 x 119.880 um at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 15650
