kind = "block"
kit = "asap7"
cells = 26000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 0.9596
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "mbist"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "hit_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.385]
output_ns = [0.0, 0.385]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "res_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.528]
output_ns = [0.0, 0.528]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["reg_req", "reg_write", "reg_addr*", "reg_wdata*", "reg_ack", "reg_rdata*"]
modes = ["func", "mbist"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[goal]]
figure = "bench_event_interval_cycles"
max = 624

[[goal]]
figure = "bench_tile_edges_per_cycle"
min = 0.82

[[goal]]
figure = "bench_gather_latency_cycles"
max = 11

[[goal]]
figure = "bench_mbist_cycles"
max = 39999

# outline at RTL freeze: 413.856 x 206.82 um, 2:1, from the partitions at their starting utilization
[[goal]]
figure = "die_area_um2"
max = 85594
