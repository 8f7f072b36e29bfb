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
macro_mw.fakeregfile_128x64 = 1.5

# outline at RTL freeze: 109.296 x 95.04 um at 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 10388
