kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.9596
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

[power]
macro_mw.fakeram7_256x32 = 2.0
macro_mw.fakeram7_64x28 = 2.0

# outline at RTL freeze: 94.608 x 77.76 um at 54% starting utilization
[[goal]]
figure = "die_area_um2"
max = 7357
